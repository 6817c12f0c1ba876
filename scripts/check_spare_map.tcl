# Reads the spare cell map back against the netlist view and the finished DEF,
# and checks that every spare that the map calls free is tied off and unused,
# and that every one that it calls used is wired

source [file dirname [info script]]/views_common.tcl
set dir $::env(VIEWS_BUILD)
set top $::env(VIEWS_TOP)
set def_file $::env(VIEWS_DEF)
set lefs $::env(VIEWS_LEFS)
set spare_map $dir/${top}_spares.tsv
set map_name [file tail $spare_map]
set netlist_file $dir/$top.v
require_files [concat $spare_map $netlist_file $def_file $lefs]

set def_orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set tie_high_pins {RESETN SETN}

proc group_prefix {name} {
    set prefix ""
    regexp {^spare_g\d+} $name prefix
    return $prefix
}

# Net that a spare's input must be on
proc tie_net {name pin} {
    return "[group_prefix $name]_[expr {$pin in $::tie_high_pins ? "high" : "low"}]"
}

# Map
set columns {instance cell group x_um y_um orient use}
set map [open $spare_map]
set title [gets $map]
set header [split [gets $map] \t]
if {![string match "# $top spare cells of *" $title]} {
    fail "$map_name: first line {$title} does not say what the map is"
}
if {$header ne $columns} {
    fail "$map_name: header {$header}, not {$columns}"
}
set rows [dict create]
set uses [dict create]
set groups [dict create]
set unparsed 0
set twice {}
while {[gets $map line] >= 0} {
    set row [split $line \t]
    lassign $row name cell group x y orient use
    if {[llength $row] != 7 || $use ni {free used tie} || ($use eq "tie") != [string match *_tie_* $name] || ![regexp {^spare_g(\d+)_\w+$} $name -> name_group] || ![string is integer -strict $group]
        || [scan $name_group %d] != $group || ![string is double -strict $x] || ![string is double -strict $y]
        || $orient ni [dict values $def_orients]} {
        incr unparsed
        continue
    }
    if {[dict exists $rows $name]} {
        lappend twice $name
        continue
    }
    dict set rows $name [list $cell $x $y $orient]
    dict set uses $name $use
    dict lappend groups $group $cell
}
close $map
if {$unparsed} {
    fail "$map_name: $unparsed lines not parsed"
}
if {[llength $twice]} {
    fail "$map_name: [llength $twice] cells listed twice, such as [join [lrange $twice 0 2] {, }]"
}
if {![dict size $rows]} {
    puts "check_views: FAIL, no spare cells in $spare_map"
    exit 1
}

# Every group holds the same cells
set contents [lsort [lindex [dict values $groups] 0]]
set uneven [lmap group [dict keys $groups] { if {[lsort [dict get $groups $group]] eq $contents} continue; set group }]
puts "check_views: $map_name [dict size $rows] cells in [dict size $groups] groups of [llength $contents]"
if {[llength $uneven]} {
    fail "$map_name: [llength $uneven] groups hold other cells than group [lindex [dict keys $groups] 0],\
        such as [join [lrange $uneven 0 2] {, }]"
}
foreach cell {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R} {
    if {[llength [lsearch -all $contents $cell]] != 1} {
        fail "$map_name: a group holds [llength [lsearch -all $contents $cell]] cells of $cell, not one"
    }
}

# Cell pins from the kit's LEFs
foreach lef $lefs {
    read_lef $lef
}
set pin_types [dict create]
proc master_pins {cell} {
    if {![dict exists $::pin_types $cell]} {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL" || $master eq ""} {
            fail "no LEF macro for $cell"
            dict set ::pin_types $cell {}
            return {}
        }
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType]]
            }
        }
        dict set ::pin_types $cell $pins
    }
    return [dict get $::pin_types $cell]
}

# Spare instances of the netlist and every pin on a spare tie net
# Only statements that name a spare are taken apart. A spare name anywhere but
# in a wire declaration or a pin of an instance, an assign say, is a finding.
set netlist_cells [dict create]
set netlist_pins [dict create]
set tie_pins [dict create]
set stray {}
set file [open $netlist_file]
set statement ""
while {[gets $file line] >= 0} {
    append statement $line \n
    if {![string match {*;} [string trimright $line]]} {
        if {[string trim $line] eq "endmodule"} {
            set statement ""
        }
        continue
    }
    if {[string first spare_ $statement] < 0} {
        set statement ""
        continue
    }
    set text [string trim $statement]
    set statement ""
    if {[string match "wire *" $text]} {
        continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;$} $text -> cell name body]
        || $cell in {module input output inout assign}} {
        lappend stray [lindex [split $text \n] 0]
        continue
    }
    set name [string trimleft $name \\]
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        set net [string trimleft [string trim $net] \\]
        dict set pins $pin $net
        if {[regexp {^spare_g\d+_(high|low)$} $net]} {
            dict lappend tie_pins $net [list $name $pin $cell]
        }
    }
    if {[string match spare_* $name]} {
        dict set netlist_cells $name $cell
        dict set netlist_pins $name $pins
    }
}
close $file
if {[llength $stray]} {
    fail "$top.v: [llength $stray] statements name a spare outside an instance's pins, such as [lindex $stray 0]"
}

# Finished DEF and its clock nets
read_def $def_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}
set def_spares [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set def_spares [$inst getName] $inst
    }
}
puts "check_views: $top.v [dict size $netlist_cells] spare instances and [dict size $tie_pins] tie nets,\
    [file tail $def_file] [dict size $def_spares] spare instances and [dict size $clock_nets] clock nets"

# Map rows against the netlist and the DEF
set missing_netlist {}
set missing_def {}
set other_cell {}
set moved {}
set loose {}
dict for {name row} $rows {
    lassign $row cell x y orient
    if {![dict exists $netlist_cells $name]} {
        lappend missing_netlist $name
    } elseif {[dict get $netlist_cells $name] ne $cell} {
        lappend other_cell "$name ($cell, in $top.v [dict get $netlist_cells $name])"
    }
    if {![dict exists $def_spares $name]} {
        lappend missing_def $name
        continue
    }
    set inst [dict get $def_spares $name]
    set box [$inst getBBox]
    set def_cell [[$inst getMaster] getName]
    set def_orient [dict get $def_orients [$inst getOrient]]
    if {$def_cell ne $cell} {
        lappend other_cell "$name ($cell, in the DEF $def_cell)"
    }
    if {[$box xMin] != round($x * $micron) || [$box yMin] != round($y * $micron) || $def_orient ne $orient} {
        lappend moved [format "%s at (%.3f, %.3f) %s, in the DEF (%.3f, %.3f) %s" $name $x $y $orient \
            [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] $def_orient]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose "$name ([$inst getPlacementStatus])"
    }
}
set unlisted {}
foreach name [lsort -unique [concat [dict keys $netlist_cells] [dict keys $def_spares]]] {
    if {![dict exists $rows $name]} {
        lappend unlisted $name
    }
}
foreach {what names} [list "not in $top.v" $missing_netlist "not in the DEF" $missing_def \
    "of another cell" $other_cell "not where the DEF places them" $moved "not fixed in the DEF" $loose] {
    if {[llength $names]} {
        fail "$map_name: [llength $names] cells $what, such as [join [lrange $names 0 1] {, }]"
    }
}
if {[llength $unlisted]} {
    fail "$map_name: [llength $unlisted] spare instances of $top.v or the DEF not listed, such as [join [lrange $unlisted 0 2] {, }]"
}

# Pins of every spare, in the netlist and in the DEF
# A tie cell drives its own group's net. Every other input is on its group's
# tie net, every output is open and no clock pin is on a clock net.
set wrong_ties {}
set driving {}
set clocked {}
set unwired {}
dict for {name cell} $netlist_cells {
    set pins [dict get $netlist_pins $name]
    if {[dict exists $uses $name] && [dict get $uses $name] eq "used"} {
        set wired 0
        dict for {pin type} [master_pins $cell] {
            set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
            if {[lindex $type 0] eq "INPUT" && $net ne [tie_net $name $pin]} {
                set wired 1
            }
        }
        if {!$wired} {
            lappend unwired "$name in $top.v"
        }
        continue
    }
    dict for {pin type} [master_pins $cell] {
        lassign $type direction use
        set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
        if {[string match *_tie_* $name]} {
            set expected "[group_prefix $name]_[expr {[string match *_tie_high $name] ? "high" : "low"}]"
        } elseif {$direction eq "INPUT"} {
            set expected [tie_net $name $pin]
        } else {
            set expected ""
        }
        if {$net ne $expected && $expected eq ""} {
            lappend driving "$name/$pin drives $net in $top.v"
        } elseif {$net ne $expected} {
            lappend wrong_ties "$name/$pin on {$net} in $top.v"
        }
        if {$use eq "CLOCK" && [dict exists $clock_nets $net]} {
            lappend clocked "$name/$pin on clock net $net in $top.v"
        }
    }
}
dict for {name inst} $def_spares {
    if {[dict exists $uses $name] && [dict get $uses $name] eq "used"} {
        set wired 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne [tie_net $name [[$iterm getMTerm] getName]])} {
                set wired 1
            }
        }
        if {!$wired} {
            lappend unwired "$name in the DEF"
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {[string match *_tie_* $name]} {
            set expected "[group_prefix $name]_[expr {[string match *_tie_high $name] ? "high" : "low"}]"
        } elseif {[$mterm getIoType] eq "INPUT"} {
            set expected [tie_net $name $pin]
        } else {
            set expected ""
        }
        if {$expected ne ""} {
            if {$net_name ne $expected} {
                lappend wrong_ties "$name/$pin on {$net_name} in the DEF"
            }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend driving "$name/$pin drives $net_name in the DEF"
        }
        if {[$mterm getSigType] eq "CLOCK" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend clocked "$name/$pin on clock net $net_name in the DEF"
        }
    }
}
foreach {what names} [list "inputs or tie outputs not on their group's tie net" $wrong_ties \
    "outputs not open" $driving "clock pins on a clock net" $clocked "used in the map but tied off" $unwired] {
    if {[llength $names]} {
        fail "spare pins: [llength $names] $what, such as [join [lrange $names 0 1] {, }]"
    }
}

# Tie nets: one driver, their own group's tie cell, and loads of their own group alone
set tie_faults {}
foreach group [dict keys $groups] {
    foreach level {high low} {
        set net_name [format "spare_g%02d_%s" $group $level]
        set driver [format "spare_g%02d_tie_%s" $group $level]
        set pins [expr {[dict exists $tie_pins $net_name] ? [dict get $tie_pins $net_name] : {}}]
        set drivers {}
        foreach entry $pins {
            lassign $entry name pin cell
            set types [master_pins $cell]
            if {![dict exists $types $pin] || [lindex [dict get $types $pin] 0] ne "INPUT"} {
                lappend drivers $name
            }
            if {![string match spare_* $name] || [group_prefix $name] ne [group_prefix $net_name]} {
                lappend tie_faults "$net_name reaches $name/$pin in $top.v"
            }
        }
        if {$drivers ne [list $driver]} {
            lappend tie_faults "$net_name driven by {$drivers} in $top.v"
        }

        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            lappend tie_faults "$net_name not in the DEF"
            continue
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                lappend drivers $name
            }
            if {![string match spare_* $name] || [group_prefix $name] ne [group_prefix $net_name]} {
                lappend tie_faults "$net_name reaches $name/[[$iterm getMTerm] getName] in the DEF"
            }
        }
        if {$drivers ne [list $driver] || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} {
            lappend tie_faults "$net_name driven by {$drivers} with [llength [$net getBTerms]] ports, [$net getSigType], in the DEF"
        }
    }
}
set other_ties [lmap net [dict keys $tie_pins] { if {[regexp {^spare_g(\d+)_} $net -> group] && [dict exists $groups [scan $group %d]]} continue; set net }]
if {[llength $other_ties]} {
    lappend tie_faults "$top.v has tie nets of groups not in the map: [join [lrange $other_ties 0 2] {, }]"
}
if {[llength $tie_faults]} {
    fail "tie nets: [llength $tie_faults] faults, such as [join [lrange $tie_faults 0 1] {, }]"
}

verdict "spare cell map"
