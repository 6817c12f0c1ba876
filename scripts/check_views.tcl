# Reads the hand-off views back and holds their pins and clock-to-output to the routed netlist

set dir $::env(VIEWS_BUILD)
set top $::env(VIEWS_TOP)
set corners $::env(VIEWS_CORNERS)
set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set failures 0

proc fail {message} {
    puts "check_views: FAIL $message"
    incr ::failures
}

foreach file [concat $dir/$top.v $dir/$top.lef [lmap corner $corners { set _ $dir/${top}_$corner.lib }]] {
    if {![file exists $file]} {
        puts "check_views: FAIL, no file $file"
        exit 1
    }
}

# Ports of the netlist, bit by bit
set ports [dict create]
set declarations {}
set netlist [open $dir/$top.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
        break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);} $line -> direction msb lsb name]} {
        continue
    }
    lappend declarations [list $direction $msb $lsb $name]
    if {$msb eq ""} {
        dict set ports $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
    }
}
close $netlist
set outputs [lsort [dict keys [dict filter $ports value output]]]
puts "check_views: netlist $top has [dict size $ports] port bits, [llength $outputs] of them outputs"
if {![dict size $ports]} {
    fail "no ports found in $dir/$top.v"
}

# Pins of a view (a dict of name and direction) against the netlist
proc compare_pins {view view_pins} {
    set missing {}
    set turned {}
    dict for {name direction} $::ports {
        if {![dict exists $view_pins $name]} {
            lappend missing $name
        } elseif {[string tolower [dict get $view_pins $name]] ne $direction} {
            lappend turned $name
        }
    }
    set extra [lmap name [dict keys $view_pins] { if {[dict exists $::ports $name]} continue; set name }]
    foreach {what names} [list missing $missing "of another direction" $turned "not in the netlist" $extra] {
        if {[llength $names]} {
            fail "$view: pins $what ([llength $names]): [lrange $names 0 4]"
        }
    }
}

# LEF abstract
read_lef $tech_lef
read_lef $dir/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL" || $master eq ""} {
    puts "check_views: FAIL, $top.lef has no macro $top"
    exit 1
}
set lef_pins [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        lappend supplies "[$mterm getName] on [lsort -unique $layers]"
        continue
    }
    dict set lef_pins [$mterm getName] [$mterm getIoType]
}
set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "check_views: $top.lef [expr {[$master getWidth] / double($micron)}] x [expr {[$master getHeight] / double($micron)}] um,\
    [dict size $lef_pins] signal pins,\
    supplies [join $supplies {, }], obstructions on $obstructions"
compare_pins $top.lef $lef_pins
if {[llength $supplies] < 2} {
    fail "$top.lef: supplies [join $supplies {, }]"
}

# Liberty models, one corner each
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $dir/${top}_$corner.lib
    set library ${top}_$corner
    set lib_pins [dict create]
    foreach pin [get_lib_pins -quiet $library/$top/*] {
        set name [get_name $pin]
        # Bus ports come with their bits, which are the ones compared.
        if {[string first {[} $name] < 0 && ![dict exists $ports $name]} {
            set bits [get_lib_pins -quiet "$library/$top/$name\[*\]"]
            if {[llength $bits]} {
                continue
            }
        }
        dict set lib_pins $name [get_property $pin direction]
    }
    puts "check_views: ${top}_$corner.lib [dict size $lib_pins] pins"
    compare_pins ${top}_$corner.lib $lib_pins
}

# The block alone under a top of the same ports
file mkdir $dir/work
set wrapper $dir/work/check_views_top.v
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
foreach clock {clk hclk} {
    create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set arrival [dict create]
foreach corner $corners {
    foreach name $outputs {
        with_output_to_variable text [list report_arrival -scene $corner -digits 2 [get_ports $name]]
        set times {}
        foreach line [split $text \n] {
            if {[string match (* $line]} {
                lappend times {*}[regexp -all -inline -- {-?[0-9.]+:-?[0-9.]+} $line]
            }
        }
        if {![llength $times]} {
            fail "${top}_$corner.lib: no clock reaches $name"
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
            fail "clock-to-output at $slow is not above $fast at [llength $not_slower] outputs, such as [lrange $not_slower 0 1]"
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
    foreach name {req0_ready rsp0_valid ahb_hreadyout} {
        if {[dict exists $arrival $corner $name]} {
            lappend samples "$name [join [dict get $arrival $corner $name] :]"
        }
    }
    puts "check_views: $corner clock-to-output early $early to late $late ps; [join $samples {, }]"
}

if {$failures} {
    puts "check_views: FAIL, [expr {$failures == 1 ? "one finding" : "$failures findings"}]"
    exit 1
}
puts "check_views: PASS"
