# ECO on the routed block: clock delay for registers still short of setup
# The routing stage sources this after its repair on extracted wires, with the
# design routed and no fillers yet.

# A register whose setup slack is still under the target gets a buffer
# between its clock pin and its leaf net, so that it captures later, where the
# paths that it launches and the hold of the paths into it have room for the
# delay. Only the register's own leaf wire is routed again. The delay can
# widen the clock's spread, which the clock check measures afterwards.

# Settings
# The delays are upper bounds for BUFx2 with its leaf wire at SS and FF.
set eco_setup_target 0
set eco_skew_margin 5
set eco_skew_buffer BUFx2_ASAP7_75t_R
set eco_skew_delay_slow 20
set eco_skew_delay_fast 12

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco.spef
read_spef $out_dir/eco.spef
report_worst_slack -max -digits 1

set skewed {}
set clock_pins {}
foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_target -group_path_count 50 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set inst [get_cells -of_objects $endpoint]
    set name [get_full_name $inst]
    set clock_pin [get_pins -of_objects $inst -filter "is_register_clock"]
    if {$name in $skewed || [llength $clock_pin] != 1} {
        continue
    }
    set miss [expr {$eco_setup_target - [get_property $path slack]}]
    set launch_slack 1e9
    foreach launch [find_timing_paths -from $inst -path_delay max] {
        set launch_slack [expr {min($launch_slack, [get_property $launch slack])}]
    }
    set hold_slack 1e9
    foreach hold [find_timing_paths -to $inst -path_delay min] {
        set hold_slack [expr {min($hold_slack, [get_property $hold slack])}]
    }
    puts "eco: $name is [format %.1f $miss] ps short of the setup target; launch slack [format %.1f $launch_slack], hold slack [format %.1f $hold_slack]"
    if {$launch_slack < $eco_skew_delay_slow + $eco_skew_margin || $hold_slack < $eco_skew_delay_fast + $eco_skew_margin} {
        puts "eco: $name has no room for a clock delay"
        continue
    }
    lappend skewed $name
    lappend clock_pins [get_full_name $clock_pin]
}
puts "eco: [llength $skewed] registers get a clock delay"

if {[llength $skewed]} {
    global_route -start_incremental
    foreach clock_pin $clock_pins {
        insert_buffer -buffer_cell $eco_skew_buffer -load_pins [list $clock_pin] -buffer_name eco_skew -net_name eco_skew
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
        -output_drc $out_dir/drc_eco.rpt -verbose 1
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/eco.spef
    read_spef $out_dir/eco.spef
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}
