# Capture mode: at-speed clk and hclk with the scan flops loading functional data

# test_mode high bypasses the reset synchronizers, scan_en low keeps the clock muxes on clk and hclk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds both resets inactive through shift and capture. With the
# synchronizers bypassed a toggling reset would reach every flop directly.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

source constraints/ports.sdc
source constraints/derate.sdc
source constraints/functional.sdc

# Scan ports
# The chains carry functional data in this mode too. Their ports take the
# request ports' share of the clk period; their own budget is shift mode's.
set_input_delay {*}$core_clock -max 276 [get_ports scan_in[*]]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_clock -max 276 [get_ports scan_out[*]]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out[*]]
