# Port drivers and loads, all modes

set port_driver BUFx4_ASAP7_75t_R

# Clocks and resets
set_driving_cell -lib_cell $port_driver -pin Y [get_ports {clk hclk rst_n hresetn}]

# Requests from the parsers
set_driving_cell -lib_cell $port_driver -pin Y [get_ports {req*_valid req*_data[*]}]
set_load 4 [get_ports req*_ready]

# Replies to the frame editor across the channel
set_driving_cell -lib_cell $port_driver -pin Y [get_ports rsp*_ready]
set_load 8 [get_ports {rsp*_valid rsp*_data[*]}]

# AHB-Lite
set_driving_cell -lib_cell $port_driver -pin Y [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_load 6 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Test controller
set_driving_cell -lib_cell $port_driver -pin Y [get_ports {test_mode scan_en scan_clk* scan_in[*]}]
set_load 6 [get_ports scan_out[*]]
