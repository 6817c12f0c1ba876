# Reads one mode's Liberty models back: their pins and supplies against the netlist
# and the LEF, the scan arcs of the shift models, and clock-to-output across corners.
# A session holds the models of one mode only, since the timer maps each corner's
# cell onto the first one read, arc by arc, and the two modes have different arcs.

source [file dirname [info script]]/views_common.tcl
set dir $::env(VIEWS_BUILD)
set top $::env(VIEWS_TOP)
set mode $::env(VIEWS_MODE)
set corners $::env(VIEWS_CORNERS)
set chain_count 32
set chains_per_phase 8

set models [lmap corner $corners { set _ ${top}[expr {$mode eq "shift" ? "_shift" : ""}]_$corner }]
set chain_map $dir/${top}_chains.tsv
require_files [concat $dir/$top.v $dir/$top.lef $chain_map [lmap model $models { set _ $dir/$model.lib }]]

set declarations [netlist_declarations $dir/$top.v]
set ports [port_bits $declarations]
set outputs [lsort [dict keys [dict filter $ports value output]]]

# Supply pins of the LEF abstract as Liberty pg_types
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $dir/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL" || $master eq ""} {
    puts "check_views: FAIL, $top.lef has no macro $top"
    exit 1
}
set supplies [dict create]
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
        dict set supplies [$mterm getName] [dict get {POWER primary_power GROUND primary_ground} $type]
    }
}
if {[dict size $supplies] < 2} {
    fail "$top.lef: supplies {$supplies}"
}

# Supplies of a Liberty model as written: {nominal voltages pg_pins pins unrelated related}
proc read_supplies {file} {
    set groups {}
    set nominal ""
    set voltages [dict create]
    set pg_pins [dict create]
    set pins 0
    set unrelated {}
    set related [dict create]
    set model [open $file]
    while {[gets $model line] >= 0} {
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> kind name]} {
            lappend groups [list $kind $name]
            if {$kind eq "pin" && [lindex $groups 1 0] eq "cell" && [lindex $groups end-1 0] in {cell bus}} {
                set power ""
                set ground ""
            }
        } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> attribute value]} {
            set group [lindex $groups end]
            switch -- $attribute {
                nom_voltage {
                    set nominal $value
                }
                voltage_name - pg_type {
                    if {[lindex $group 0] eq "pg_pin"} {
                        dict set pg_pins [lindex $group 1] $attribute $value
                    }
                }
                related_power_pin {
                    set power $value
                }
                related_ground_pin {
                    set ground $value
                }
            }
        } elseif {[regexp {^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE]+)\s*\)\s*;} $line -> name voltage]} {
            dict set voltages $name $voltage
        }
        set text [regsub -all {"[^"]*"} $line ""]
        set closed [expr {[string length $text] - [string length [string map [list "\}" ""] $text]]}]
        for {} {$closed > 0} {incr closed -1} {
            set group [lindex $groups end]
            set groups [lrange $groups 0 end-1]
            if {[lindex $group 0] eq "pin" && [lindex $groups 0 0] eq "library" && [lindex $groups 1 0] eq "cell"} {
                incr pins
                if {$power eq "" || $ground eq ""} {
                    lappend unrelated [lindex $group 1]
                } else {
                    dict incr related "$power $ground"
                }
            }
        }
    }
    close $model
    return [list $nominal $voltages $pg_pins $pins $unrelated $related]
}

# Liberty models, one corner each
# Each model's supply pins must be those of the LEF, at the voltages of its
# voltage map, and every signal pin must name them as its supplies.
define_corners {*}$corners
foreach corner $corners model $models {
    read_liberty -corner $corner $dir/$model.lib
    set lib_pins [dict create]
    foreach pin [get_lib_pins -quiet $model/$top/*] {
        set name [get_name $pin]
        # Bus ports come with their bits, which are the ones compared.
        if {[string first {[} $name] < 0 && ![dict exists $ports $name]} {
            set bits [get_lib_pins -quiet "$model/$top/$name\[*\]"]
            if {[llength $bits]} {
                continue
            }
        }
        dict set lib_pins $name [get_property $pin direction]
    }
    compare_pins $model.lib $lib_pins $ports

    lassign [read_supplies $dir/$model.lib] nominal voltages pg_pins pins unrelated related
    set problems {}
    set types [dict map {name pg_pin} $pg_pins { expr {[dict exists $pg_pin pg_type] ? [dict get $pg_pin pg_type] : "none"} }]
    if {[lsort -stride 2 $types] ne [lsort -stride 2 $supplies]} {
        lappend problems "supply pins {$types}, the LEF {$supplies}"
    }
    set power [lindex [dict keys [dict filter $types value primary_power]] 0]
    set ground [lindex [dict keys [dict filter $types value primary_ground]] 0]
    dict for {name pg_pin} $pg_pins {
        if {![dict exists $pg_pin voltage_name] || ![dict exists $voltages [dict get $pg_pin voltage_name]]} {
            lappend problems "no voltage for $name"
        }
    }
    if {$nominal eq ""} {
        lappend problems "no nominal voltage"
    } elseif {$power ne "" && $ground ne "" && [dict exists $voltages $power] && [dict exists $voltages $ground]} {
        if {[dict get $voltages $power] != $nominal || [dict get $voltages $ground] != 0} {
            lappend problems "$power at [dict get $voltages $power] V and $ground at [dict get $voltages $ground] V,\
                nominal $nominal V"
        }
    }
    if {$pins != [dict size $ports]} {
        lappend problems "$pins signal pins, the netlist [dict size $ports]"
    }
    if {[llength $unrelated]} {
        lappend problems "[llength $unrelated] pins without both supplies, such as [lrange $unrelated 0 2]"
    }
    dict for {pair count} $related {
        if {$pair ne "$power $ground" || $power eq "" || $ground eq ""} {
            lappend problems "$count pins related to [join $pair { and }], the pg_pins {$types}"
        }
    }
    puts "check_views: $model.lib [dict size $lib_pins] pins, supplies\
        [join [lmap {name type} $types { set _ "$name $type at [expr {[dict exists $voltages $name] ? [dict get $voltages $name] : {?}}] V" }] {, }],\
        [expr {$pins - [llength $unrelated]}] pins related to them"
    if {[llength $problems]} {
        fail "$model.lib: [join $problems {; }]"
    }
}

# First and last flop phase of each chain in the map
proc read_chain_ends {file} {
    set first_phase [dict create]
    set last_phase [dict create]
    set map [open $file]
    gets $map
    while {[gets $map line] >= 0} {
        lassign [split $line \t] chain phase position instance cell polarity lockup
        if {$cell ne "port" && $lockup eq "no"} {
            if {![dict exists $first_phase $chain]} {
                dict set first_phase $chain $phase
            }
            dict set last_phase $chain $phase
        }
    }
    close $map
    return [dict map {chain first} $first_phase { list $first [dict get $last_phase $chain] }]
}

# Scan arcs of the shift models
# The setup and hold arcs of scan_in are on the clock of the chain's first
# flop and the clock-to-output of scan_out on that of its last. A chain that
# begins with flops of the phase before takes scan_in on that phase.
if {$mode eq "shift"} {
    set chain_ends [read_chain_ends $chain_map]
    if {[dict size $chain_ends] != $chain_count} {
        fail "[file tail $chain_map]: [dict size $chain_ends] chains with flops, not $chain_count"
    }
}
foreach model [expr {$mode eq "shift" ? $models : {}}] {
    set arcs [dict create]
    foreach arc_set [[get_lib_cells $model/$top] timing_arc_sets] {
        # Clock tree arcs have no from pin.
        if {[$arc_set from] eq "NULL"} {
            continue
        }
        set to [[$arc_set to] name]
        if {[string match {scan_in\[*} $to] || [string match {scan_out\[*} $to]} {
            dict lappend arcs "$to [$arc_set role]" [[$arc_set from] name]
        }
    }
    set wrong {}
    set early_entry 0
    dict for {chain ends} $chain_ends {
        lassign $ends first last
        if {$first != $chain / $chains_per_phase} {
            incr early_entry
        }
        foreach {pin role phase} [list "scan_in\[$chain\]" setup $first "scan_in\[$chain\]" hold $first "scan_out\[$chain\]" "Reg Clk to Q" $last] {
            set clocks [expr {[dict exists $arcs "$pin $role"] ? [lsort -unique [dict get $arcs "$pin $role"]] : {}}]
            if {$clocks ne "scan_clk$phase"} {
                lappend wrong "$pin $role on {$clocks}, not scan_clk$phase"
            }
        }
    }
    puts "check_views: $model.lib scan arcs of [dict size $chain_ends] chains checked, $early_entry of them entering on the phase before"
    if {[llength $wrong]} {
        fail "$model.lib: [llength $wrong] scan arcs missing or on another clock, such as [lrange $wrong 0 2]"
    }
}

# The block alone under a top of the same ports
set wrapper $dir/work/check_views_${mode}_top.v
file mkdir [file dirname $wrapper]
set file [open $wrapper w]
puts $file "module check_views_top ([join [lmap declaration $declarations { lindex $declaration 3 }] {, }]);"
foreach declaration $declarations {
    lassign $declaration direction msb lsb name
    puts $file "  $direction [expr {$msb eq {} ? {} : "\[$msb:$lsb\] "}]$name;"
}
puts $file "  $top block ([join [lmap declaration $declarations { set name [lindex $declaration 3]; set _ ".$name\($name\)" }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design check_views_top

# Clock-to-output at each corner
# Arrivals count from the clock port through the block's own tree, so the
# clocks are propagated. Their periods do not matter here.
foreach clock {clk hclk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set arrival [dict create]
foreach corner $corners model $models {
    foreach name $outputs {
        with_output_to_variable text [list report_arrival -scene $corner -digits 2 [get_ports $name]]
        set times {}
        foreach line [split $text \n] {
            if {[string match (* $line]} {
                lappend times {*}[regexp -all -inline -- {-?[0-9.]+:-?[0-9.]+} $line]
            }
        }
        if {![llength $times]} {
            fail "$model.lib: no clock reaches $name"
            continue
        }
        set early [tcl::mathfunc::min {*}[lmap pair $times { lindex [split $pair :] 0 }]]
        set late [tcl::mathfunc::max {*}[lmap pair $times { lindex [split $pair :] 1 }]]
        dict set arrival $corner $name [list $early $late]
    }
}

# Each corner slower than every later one, early and late, at every output
set index 0
foreach slow $corners {
    incr index
    foreach fast [lrange $corners $index end] {
        set not_slower {}
        foreach name $outputs {
            if {![dict exists $arrival $slow $name] || ![dict exists $arrival $fast $name]} {
                continue
            }
            lassign [dict get $arrival $slow $name] slow_early slow_late
            lassign [dict get $arrival $fast $name] fast_early fast_late
            if {$slow_early <= $fast_early || $slow_late <= $fast_late} {
                lappend not_slower "$name ($slow_early:$slow_late against $fast_early:$fast_late)"
            }
        }
        if {[llength $not_slower]} {
            fail "$mode clock-to-output at $slow is not above $fast at [llength $not_slower] outputs,\
                such as [lrange $not_slower 0 1]"
        }
    }
}

# Figures
foreach corner $corners {
    if {![dict exists $arrival $corner]} {
        continue
    }
    set pairs [dict values [dict get $arrival $corner]]
    set early [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
    set late [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]
    set samples {}
    foreach name {req0_ready rsp0_valid ahb_hreadyout scan_out[0] scan_out[31]} {
        if {[dict exists $arrival $corner $name]} {
            lappend samples "$name [join [dict get $arrival $corner $name] :]"
        }
    }
    puts "check_views: $mode $corner clock-to-output at [dict size [dict get $arrival $corner]] outputs,\
        early $early to late $late ps; [join $samples {, }]"
}

verdict "$mode models"
