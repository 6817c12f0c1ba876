# Spare cells: groups in the filler space of the routed block, with their tie wiring

source flow/settings.tcl
source flow/spare_cells.tcl
set out_dir $build_dir/spares
file mkdir $out_dir

# Settings
# A group holds the functions that a metal-only fix most often needs, in RVT.
# The flops are the two kinds that the RTL infers, and the clock gate is the
# wrapper's.
set spare_group {
    INVx1_ASAP7_75t_R 2
    INVx4_ASAP7_75t_R 1
    BUFx2_ASAP7_75t_R 1
    BUFx4_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    AOI22x1_ASAP7_75t_R 1
    OAI22x1_ASAP7_75t_R 1
    XOR2x2_ASAP7_75t_R 1
    XNOR2x2_ASAP7_75t_R 1
    DFFHQNx1_ASAP7_75t_R 2
    DFFASRHQNx1_ASAP7_75t_R 1
    ICGx1_ASAP7_75t_R 1
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high_pins {RESETN SETN}
# No point of the rows may be farther than this from a group's centre. The
# grid is drawn this much closer, since a group spreads around its point.
set spare_max_distance 25.0
set spare_spread 2.0
set spare_reach 10.0

read_corner_views {SS FF}
read_db $build_dir/route/route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area of the block before the spares
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Grid
# The pitch starts where a square grid just reaches every point and shrinks
# until every sampled point of the rows is within the distance, since points
# moved off the macros leave the channels' far ends short.
set rects [spare_cell_area $block]
set samples [spare_samples $rects 1.0]
set pitch [expr {floor($spare_max_distance * sqrt(2.0))}]
while 1 {
    set points [spare_grid $block $rects $pitch]
    lassign [spare_coverage $samples $points] worst worst_sample
    puts [format "spares: pitch %.1f um gives %d groups, farthest row point %.1f um from a group" $pitch [llength $points] $worst]
    if {$worst <= $spare_max_distance - $spare_spread} break
    set pitch [expr {$pitch - 1.0}]
}

# Groups, each in the free sites nearest its point
set free [spare_free_sites $block]
set map [open $out_dir/spare_cells.txt w]
puts $map "# instance cell group x_um y_um"
set spare_insts {}
set group 0
set centres {}
foreach point $points {
    set prefix [format "spare_g%02d" $group]
    set insts [spare_group_create $block $prefix $spare_group]
    # Largest first, so the flops sit nearest the point
    set insts [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $insts]
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        spare_place $block free $inst {*}$point $spare_reach
        set box [$inst getBBox]
        set x [expr {double([$box xMin]) / $dbu}]
        set y [expr {double([$box yMin]) / $dbu}]
        puts $map [format "%s %s %d %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $group $x $y]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend spare_insts $inst
    }
    lappend centres [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
    incr group
}
close $map

# Combinational spares and ties are dont_touch. Flops stay free, since a
# dont_touch flop stops the tree builder, but are FIXED like every spare, so
# no later placement or repair moves them.
foreach inst $spare_insts {
    set master [$inst getMaster]
    if {![string match DFF* [$master getName]]} {
        $inst setDoNotTouch 1
    }
}

# Fillers under the spares
set removed 0
set boxes [dict create]
foreach inst $spare_insts {
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    if {![dict exists $boxes [$box yMin]]} continue
    foreach interval [dict get $boxes [$box yMin]] {
        if {[$box xMin] < [lindex $interval 1] && [$box xMax] > [lindex $interval 0]} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
filler_placement $filler_cells
global_connect
check_placement

# Figures
set spare_area 0.0
foreach inst $spare_insts {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lassign [spare_coverage $samples $centres] worst worst_sample
puts [format "spares: %d groups of %d cells at a pitch of %.1f um, %.1f um2 (%.2f%% of %.1f um2 of cells)" \
    [llength $points] [expr {[llength $spare_insts] / [llength $points]}] $pitch $spare_area \
    [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts [format "spares: farthest row point %.1f um from a group centre, at (%.1f, %.1f)" $worst {*}$worst_sample]
puts "spares: $removed fillers gave way"
if {$worst > $spare_max_distance} {
    error "spares: a row point is [format %.1f $worst] um from the nearest group"
}

# Tie wiring
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -output_drc $out_dir/drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

write_db $out_dir/spares.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_power.v

# Reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef $out_dir/$design.spef
report_design_area
foreach scene {SS FF shift_SS shift_FF} {
    puts "spares: scene $scene"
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
