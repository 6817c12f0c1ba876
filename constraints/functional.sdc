# Core and AHB clocks with their port budgets, for func and capture

# Clocks
create_clock -name clk -period 689.7 [get_ports clk]
set_clock_uncertainty -setup 20.7 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ahb_clock [at_mean_arrival hclk]

# Requests, west edge
set request_inputs [get_ports {req*_valid req*_data[*]}]
set_input_delay {*}$core_clock -max 276 $request_inputs
set_input_delay {*}$core_clock -min 0 $request_inputs
set_output_delay {*}$core_clock -max 276 [get_ports req*_ready]
set_output_delay {*}$core_clock -min 0 [get_ports req*_ready]

# Replies, east edge
set_input_delay {*}$core_clock -max 311 [get_ports rsp*_ready]
set_input_delay {*}$core_clock -min 0 [get_ports rsp*_ready]
set reply_outputs [get_ports {rsp*_valid rsp*_data[*]}]
set_output_delay {*}$core_clock -max 311 $reply_outputs
set_output_delay {*}$core_clock -min 0 $reply_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$ahb_clock -max 1000 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 1000 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

# clk and hclk are asynchronous. Table and counter access crosses by a
# request/acknowledge handshake whose data is held until the request has passed
# a two-flop synchronizer, so every path between the two clocks is bounded to one
# period of the receiving clock, and hold does not apply across them.
set_max_delay 689.7 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
