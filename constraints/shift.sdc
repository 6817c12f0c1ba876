# Shift mode: four scan clock phases, chains only

# Both test pins high: every clock mux selects its scan clock and the scan flops take SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive through shift and capture. With the
# synchronizers bypassed a toggling reset would reach every flop directly.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

source constraints/ports.sdc
source constraints/derate.sdc

# Scan clocks, a quarter period apart
for {set phase 0} {$phase < 4} {incr phase} {
    set rise [expr {2500 * $phase}]
    create_clock -name scan_clk$phase -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports scan_clk$phase]
}
set_clock_uncertainty -setup 300 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# Scan ports, eight chains a phase. Chain k shifts on scan_clk(k/8).
source /opt/signoff/sdc.tcl
for {set phase 0} {$phase < 4} {incr phase} {
    set phase_clock [at_mean_arrival scan_clk$phase]
    set scan_inputs {}
    set scan_outputs {}
    for {set chain [expr {8 * $phase}]} {$chain < 8 * $phase + 8} {incr chain} {
        lappend scan_inputs "scan_in\[$chain\]"
        lappend scan_outputs "scan_out\[$chain\]"
    }
    set_input_delay {*}$phase_clock -max 4000 [get_ports $scan_inputs]
    set_input_delay {*}$phase_clock -min 0 [get_ports $scan_inputs]
    set_output_delay {*}$phase_clock -max 4000 [get_ports $scan_outputs]
    set_output_delay {*}$phase_clock -min 0 [get_ports $scan_outputs]
}

# Functional ports
# The tester holds them while the chains shift, as it drives and strobes the
# scan ports, so they take the scan ports' budget on the phase clock of the
# unit behind them: requests on scan_clk0, replies and AHB on scan_clk3.
set request_clock [at_mean_arrival scan_clk0]
set request_inputs [get_ports {req*_valid req*_data[*]}]
set_input_delay {*}$request_clock -max 4000 $request_inputs
set_input_delay {*}$request_clock -min 0 $request_inputs
set_output_delay {*}$request_clock -max 4000 [get_ports req*_ready]
set_output_delay {*}$request_clock -min 0 [get_ports req*_ready]

set reply_clock [at_mean_arrival scan_clk3]
set reply_inputs [get_ports {rsp*_ready ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set reply_outputs [get_ports {rsp*_valid rsp*_data[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$reply_clock -max 4000 $reply_inputs
set_input_delay {*}$reply_clock -min 0 $reply_inputs
set_output_delay {*}$reply_clock -max 4000 $reply_outputs
set_output_delay {*}$reply_clock -min 0 $reply_outputs
