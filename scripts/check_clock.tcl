# Insertion delay and skew of a clock at every register and macro clock pin, for one corner and mode

source flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "check_clock: FAIL, $name is not set"
        exit 2
    }
    return $default
}

set layout [setting CLOCK_DEF ""]
set parasitics [setting CLOCK_SPEF none]
set corner [setting CLOCK_CORNER ""]
set mode [setting CLOCK_MODE ""]
set clock_name [setting CLOCK_NAME clk]
set max_insertion [setting CLOCK_MAX_INSERTION 380]
set max_skew [setting CLOCK_MAX_SKEW 60]
set report [setting CLOCK_REPORT ""]
# In shift mode clk does not exist, and only the clock-path slew is checked.
set slew_only [setting CLOCK_SLEW_ONLY 0]
set tag "$mode $corner"

foreach file [list $layout constraints/$mode.sdc] {
    if {![file exists $file]} {
        puts "check_clock: FAIL ($tag), no file $file"
        exit 2
    }
}

read_views $corner
read_def $layout
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
# Tree delays are read without on-chip variation, which sign-off adds to the data paths.
unset_timing_derate
if {$parasitics eq "none"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set source "estimated"
} else {
    read_spef $parasitics
    set source "extracted"
}

set failures {}
set channel [open $report w]
proc note {line} {
    puts $::channel $line
    puts "check_clock: $line"
}

if {!$slew_only} {
    # Clock pins of registers and macros
    # Clock gates are nodes of the tree, not sinks.
    set sinks {}
    set clock [get_clocks -quiet $clock_name]
    if {[llength $clock]} {
        foreach pin [all_registers -clock_pins -clock $clock] {
            if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
                lappend sinks $pin
            }
        }
    }
    if {![llength $sinks]} {
        note "FAIL ($tag): no register of $clock_name"
        close $channel
        exit 1
    }

    set arrivals {}
    set unclocked 0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e9} {
            incr unclocked
            continue
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set sum 0.0
    foreach entry $arrivals {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    note [format "%s %s, %s parasitics: %d clock pins, insertion %.1f ps (mean %.1f), earliest %.1f, skew %.1f ps" \
        $clock_name $tag $source [llength $arrivals] $latest $mean $earliest $skew]
    note "  latest   $latest_pin"
    note "  earliest $earliest_pin"
    if {$unclocked} {
        lappend failures "$unclocked clock pins get no arrival of $clock_name"
    }
    if {$latest > $max_insertion} {
        lappend failures [format "insertion %.1f ps over %s ps" $latest $max_insertion]
    }
    if {$skew > $max_skew} {
        lappend failures [format "skew %.1f ps over %s ps" $skew $max_skew]
    }
}

# Clock-path slew
# Only where a constraint file limits the slew on clock paths, at every pin of
# every clock's tree: buffers, gates, muxes and clock pins.
set slew_limit ""
foreach file [setting CLOCK_SLEW_FILES [glob -nocomplain constraints/*.sdc]] {
    set text [read [set sdc [open $file]]]
    close $sdc
    foreach line [split $text \n] {
        if {[regexp {^\s*set_max_transition\s.*-clock_path} $line] && [regexp {\s([0-9.]+)\s} "$line " -> value]} {
            if {$slew_limit eq "" || $value < $slew_limit} {
                set slew_limit $value
            }
        }
    }
}
if {$slew_limit eq ""} {
    note "no clock-path slew limit in the constraints ($tag)"
} else {
    set worst_slew 0.0
    set worst_slew_pin ""
    set over 0
    set visited [dict create]
    foreach tree_clock [all_clocks] {
        set pins {}
        foreach source [get_property $tree_clock sources] {
            lappend pins {*}[get_pins -quiet -of_objects [get_nets -quiet [get_full_name $source]]]
        }
        while {[llength $pins]} {
            set pin [lindex $pins 0]
            set pins [lrange $pins 1 end]
            set name [get_full_name $pin]
            if {[dict exists $visited $name] || [get_property $pin direction] ne "input"} continue
            dict set visited $name 1
            set slew [get_property $pin slew_max]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_slew_pin $name
            }
            if {$slew > $slew_limit} {
                incr over
            }
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} continue
            if {[get_property $cell is_macro]} continue
            foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
                set output_slew [get_property $output slew_max]
                if {$output_slew > $slew_limit} {
                    incr over
                }
                lappend pins {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $output]]
            }
        }
    }
    note [format "clock-path slew %s: worst %.1f ps at %s, limit %s ps, %d pins over" $tag $worst_slew $worst_slew_pin $slew_limit $over]
    if {$over} {
        lappend failures "$over clock-tree pins over the slew limit of $slew_limit ps"
    }
}

foreach failure $failures {
    note "FAIL ($tag): $failure"
}
if {![llength $failures]} {
    note "PASS ($tag)"
}
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
