# Functional mode

# Both test pins low: the clock muxes select clk and hclk, the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/derate.sdc
source constraints/functional.sdc

# The resets assert asynchronously into their synchronizers. Each input is
# bounded to one period of its own clock for the release, without a hold check.
set_max_delay 689.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# Scan ports
# The chains carry functional data in this mode too. Their ports take the
# request ports' share of the clk period; their own budget is shift mode's.
set_input_delay {*}$core_clock -max 276 [get_ports scan_in[*]]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_clock -max 276 [get_ports scan_out[*]]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out[*]]
