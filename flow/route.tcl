# Routing: global route with repair, detailed route on M1 to M7, repair on extracted wires, ECO, fillers

source flow/settings.tcl
set out_dir $build_dir/route
file mkdir $out_dir

read_corner_views {SS FF}
read_db $build_dir/cts/cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_tree_constraints
set_dont_use $dont_use
set_opt_config -keep_sizing_vt 1
run_hook repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

foreach port {clk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    run_hook net_layers [lmap net [clock_trunk_nets [[$block findBTerm $port] getNet]] { $net getName }] $trunk_layers
}

# Cells that this stage adds, listed at its end
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}

# Global route
# Without -allow_congestion the router stops with an error where overflow
# remains, so a layout that does not converge goes no further.
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
# The routes run longer than the placement estimate, most on the bank write
# data from the update units (60 ps at the first try), so setup and hold are
# repaired again before detailed routing.
global_route -start_incremental
repair_design
repair_timing -setup -skip_vt_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
write_guides $out_dir/route.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Antennas
# The kit's LEF states no antenna rules, so this finds nothing unless the
# rules change, and then the router's own repair has to cure it.
check_antennas -report_file $out_dir/antenna_global.rpt

# Detailed route
# M8 and M9 carry only the power grid.
detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -output_drc $out_dir/drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# Repair on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
unset_dont_use $hold_cells
run_hook after_detailed_route $out_dir
set_dont_use $hold_cells
set repair_list [open $out_dir/hold_cells.txt w]
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
        puts $repair_list "[$inst getName] [[$inst getMaster] getName]"
        incr added
    }
}
close $repair_list
puts "route: the repairs on global and detailed routes added $added cells"

# ECO for the last setup misses
source flow/eco.tcl

# Fillers
filler_placement $filler_cells
global_connect
check_placement

write_db $out_dir/route.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_power.v

# Reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$design.spef
report_design_area
foreach scene {SS FF shift_SS shift_FF} {
    puts "route: scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/limits.rpt
run_hook report $out_dir
