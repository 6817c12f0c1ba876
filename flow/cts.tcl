# Clock tree: clk through the four clock muxes, hclk, the scan clock trunks, then setup and hold repair

source flow/settings.tcl
set out_dir $build_dir/cts
file mkdir $out_dir

read_corner_views {SS FF}
read_db $build_dir/place/place.odb
read_sdc -mode func constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_opt_config -keep_sizing_vt 1
run_hook repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc micron {dbu} {
    expr {$dbu / 1000.0}
}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far ahead of the registers around them. They leave the clock nets here and
# are hung on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [$clock_pin getNet]
    $clock_pin disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock pins taken off the clock nets"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $out_dir/cts.rpt

# Clock muxes
# The tree builder moves each mux towards its phase group's registers.
set trunk [clock_trunk_nets [[$block findBTerm clk] getNet]]
set muxes {}
foreach net $trunk {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend muxes [$iterm getInst]
            lassign [$iterm getAvgXY] -> x y
            puts [format "cts: %s at (%.1f, %.1f)" [[$iterm getInst] getName] [micron $x] [micron $y]]
        }
    }
}

# SRAMs on the register tree
# Each SRAM gets a buffer of its own beside its clock pin. The buffer is fed
# from the net below the SRAM's old clock net, gates excluded, whose arrival
# plus the buffer's delay comes nearest the registers' median arrival, within
# reach of the pin. A second pass corrects each choice by the delay that its
# buffer really has. The SRAM keeps its phase group and joins the registers'
# skew.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tree_nets {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set feeds_macro 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                set feeds_macro 1
            } elseif {[string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {!$feeds_macro} {
            lappend found $net
        }
    }
    return $found
}

proc pin_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc best_feed {root clock_pin delay} {
    global sram_reach_cost target
    lassign [$clock_pin getAvgXY] -> pin_x pin_y
    set best ""
    foreach net [tree_nets $root] {
        set driver [$net getFirstOutput]
        lassign [$driver getAvgXY] -> x y
        set distance [micron [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set cost [expr {abs([pin_arrival $driver] + $delay - $target) + $sram_reach_cost * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

set arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "cts: register clock arrival %.1f to %.1f ps, median %.1f (SS, derated)" [lindex $arrivals 0] [lindex $arrivals end] $target]

set sram_buffers {}
dict for {name root} $sram_clocks {
    set clock_pin [[$block findInst $name] findITerm clk]
    $clock_pin connect [best_feed $root $clock_pin $sram_buffer_delay]
    lassign [$clock_pin getAvgXY] -> pin_x pin_y
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $name/clk] \
        -location [list [micron $pin_x] [micron $pin_y]] -buffer_name sram_clock -net_name sram_clock]
    dict set sram_buffers $name [$block findInst [get_full_name $buffer]]
}

estimate_parasitics -placement
dict for {name buffer} $sram_buffers {
    set clock_pin [[$block findInst $name] findITerm clk]
    set input [$buffer findITerm A]
    set delay [expr {[pin_arrival $clock_pin] - [pin_arrival [[$input getNet] getFirstOutput]]}]
    set feed [best_feed [dict get $sram_clocks $name] $clock_pin $delay]
    if {$feed ne [$input getNet]} {
        $input disconnect
        $input connect $feed
    }
}

estimate_parasitics -placement
dict for {name buffer} $sram_buffers {
    set clock_pin [[$block findInst $name] findITerm clk]
    set feed [[$buffer findITerm A] getNet]
    puts [format "cts: %s fed from %s, clock at %.1f ps" $name [$feed getName] [pin_arrival $clock_pin]]
}

# Trunks
# The nets from the clk pin to the muxes run on M6 and M7, and each scan clock
# gets buffers along its way from its pin to its mux.
run_hook net_layers [lmap net $trunk { $net getName }] $trunk_layers
puts "cts: [llength $trunk] clk trunk nets on $trunk_layers"

# The scan clock ports already have a buffer at the pin.
foreach mux $muxes {
    set mux_pin [$mux findITerm B1]
    set port_buffer [[[$mux_pin getNet] getFirstOutput] getInst]
    set port_net [[$port_buffer findITerm A] getNet]
    set port_name [[lindex [$port_net getBTerms] 0] getName]
    lassign [$mux_pin getAvgXY] -> mux_x mux_y
    lassign [[$port_buffer findITerm Y] getAvgXY] -> start_x start_y
    set load_pin [$mux getName]/B1
    foreach share {0.67 0.33} {
        set x [micron [expr {$start_x + $share * ($mux_x - $start_x)}]]
        set y [micron [expr {$start_y + $share * ($mux_y - $start_y)}]]
        set buffer [insert_buffer -buffer_cell $scan_trunk_buffer -load_pins [list $load_pin] -location [list $x $y] \
            -buffer_name ${port_name}_trunk -net_name ${port_name}_trunk]
        set load_pin [get_full_name [get_pins -of_objects $buffer -filter "direction==input"]]
    }
    run_hook net_layers [lmap net [clock_trunk_nets $port_net] { $net getName }] $trunk_layers
}
puts "cts: scan clock trunks buffered"
detailed_placement

# Constraints after the tree
# Port budgets count from the mean clock arrival, which now follows the tree.
read_tree_constraints
estimate_parasitics -placement

# Setup and hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -skip_vt_swap

set before_hold [dict create]
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set hold_list [open $out_dir/hold_cells.txt w]
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} {
        puts $hold_list "[$inst getName] [[$inst getMaster] getName]"
        incr added
    }
}
close $hold_list
puts "cts: hold repair added $added cells"

# Constant nets
# Case analysis holds scan_en and test_mode in every mode, so timing sees no
# transition on their nets and the repair leaves their slew alone. Sign-off
# holds them to the slew limit all the same, and these nets span the die (the
# SRAM disables and the clock mux selects). So they are repaired once with the
# case analysis lifted, with a margin for the wires that routing adds, and the
# constraints' values are put back.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode func
estimate_parasitics -placement
repair_design -slew_margin $constant_slew_margin
run_hook after_repair_design
foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports {scan_en test_mode}]
}
set_mode func

detailed_placement
check_placement

write_db $out_dir/cts.odb
write_def $out_dir/cts.def

# Reports
estimate_parasitics -placement
report_design_area
foreach scene {SS FF shift_SS shift_FF} {
    puts "cts: scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $out_dir/hold_paths.rpt
run_hook report $out_dir
