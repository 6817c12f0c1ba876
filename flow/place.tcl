# Placement: timing-driven global placement, repair, detailed placement

source flow/settings.tcl
set out_dir $build_dir/place
file mkdir $out_dir

read_views SS
read_db $build_dir/pdn/pdn.odb
read_mode_constraints func
source $platform/setRC.tcl
set_dont_use $dont_use
# Synthesis chose the thresholds and keeps SLVT within a quarter of the cells,
# so repairs size cells within their own threshold.
set_opt_config -keep_sizing_vt 1
run_hook repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
# The test pins are constant in every mode, so buffer_ports passes them over.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {test_mode scan_en} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_port -net_name ${port}_buffered
}

global_placement -timing_driven -routability_driven -density $place_density

# Scan chains, stitched by location
source flow/scan_stitch.tcl

estimate_parasitics -placement
repair_design
run_hook after_repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement

write_db $out_dir/place.odb
write_def $out_dir/place.def

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out_dir/paths.rpt
run_hook report $out_dir

# Threshold mix, taps aside
set vt_counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        dict incr vt_counts $vt
        incr cells
    }
}
dict for {vt count} $vt_counts {
    puts [format "place: %-2s %6d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

# Congestion view
# A global route of the placed cells, kept out of the saved database.
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose
