# Early static drop of the grid at an estimated functional power

source flow/settings.tcl
set out_dir $build_dir/early_ir
file mkdir $out_dir

read_views TT
read_db $build_dir/place/place.odb
read_mode_constraints func
source $platform/setRC.tcl
# The kit gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement
set block [ord::get_db_block]

# Estimated power
set_power_activity -input -activity $input_activity
report_power > $out_dir/power.rpt
set macro_mw 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power_mw $master]} {
        set power [dict get $macro_power_mw $master]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power / 1000.0}]
        set macro_mw [expr {$macro_mw + $power}]
    }
}
# The SRAMs' own Liberty power is replaced by the estimate above.
set channel [open $out_dir/power.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {^(Total|Macro)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
        set reported($group) [expr {1000.0 * $watts}]
    }
}
close $channel
set placed_mw [expr {$reported(Total) - $reported(Macro)}]
set cell_mw [expr {$placed_mw * (1 + $clock_tree_share)}]
puts [format "early_ir: power %.1f mW = cells %.1f mW (with %.0f%% for the tree) + SRAMs %.1f mW at %.0f MHz" \
    [expr {$cell_mw + $macro_mw}] $cell_mw [expr {100 * $clock_tree_share}] $macro_mw [expr {1e6 / 689.7}]]

# Drop of each rail, fed at the strap points under its bumps
set channel [open $build_dir/pdn/sources.txt]
set feed_points [split [string trim [read $channel]] \n]
close $channel
set summary [open $out_dir/drop.txt w]
foreach net_name {VDD VSS} {
    set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    set sources [open $out_dir/$net_name.vsrc w]
    foreach point [lsearch -all -inline -index 0 $feed_points $net_name] {
        lassign $point net x y
        puts $sources "$x, $y, 1.6, $volts"
    }
    close $sources
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc -voltage_file $out_dir/$net_name.voltage.csv
    set worst 0.0
    set channel [open $out_dir/$net_name.voltage.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        set drop [expr {abs([lindex [split $line ,] end] - $volts)}]
        if {$drop > $worst} {
            set worst $drop
        }
    }
    close $channel
    # The analysis sees the placed cells' power alone. Static drop is linear in
    # current, so the figure is scaled up to the whole estimate.
    set worst [expr {$worst * ($cell_mw + $macro_mw) / ($placed_mw + $macro_mw)}]
    set text [format "%s worst drop %.2f mV, %.2f%% of %.2f V at %.1f mW (target %.1f%%)" $net_name [expr {1000 * $worst}] \
        [expr {100 * $worst / $supply_volts}] $supply_volts [expr {$cell_mw + $macro_mw}] $drop_target_pct]
    puts "early_ir: $text"
    puts $summary $text
}
close $summary
