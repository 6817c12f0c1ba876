# Procs shared by the read-back of the hand-off views

set failures 0

proc fail {message} {
    puts "check_views: FAIL $message"
    incr ::failures
}

proc verdict {scope} {
    if {$::failures} {
        puts "check_views: FAIL, $scope, [expr {$::failures == 1 ? "one finding" : "$::failures findings"}]"
        exit 1
    }
    puts "check_views: PASS, $scope"
}

proc require_files {files} {
    foreach file $files {
        if {![file exists $file]} {
            puts "check_views: FAIL, no file $file"
            exit 1
        }
    }
}

# Port declarations of a netlist up to its first wire, each {direction msb lsb name}
proc netlist_declarations {file} {
    set declarations {}
    set netlist [open $file]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} {
            break
        }
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);} $line -> direction msb lsb name]} {
            lappend declarations [list $direction $msb $lsb $name]
        }
    }
    close $netlist
    if {![llength $declarations]} {
        puts "check_views: FAIL, no ports found in $file"
        exit 1
    }
    return $declarations
}

# Ports bit by bit, a dict of name and direction
proc port_bits {declarations} {
    set ports [dict create]
    foreach declaration $declarations {
        lassign $declaration direction msb lsb name
        if {$msb eq ""} {
            dict set ports $name $direction
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
    return $ports
}

# Pins of a view (a dict of name and direction) against the netlist's ports
proc compare_pins {view view_pins ports} {
    set missing {}
    set turned {}
    dict for {name direction} $ports {
        if {![dict exists $view_pins $name]} {
            lappend missing $name
        } elseif {[string tolower [dict get $view_pins $name]] ne $direction} {
            lappend turned $name
        }
    }
    set extra [lmap name [dict keys $view_pins] { if {[dict exists $ports $name]} continue; set name }]
    foreach {what names} [list missing $missing "of another direction" $turned "not in the netlist" $extra] {
        if {[llength $names]} {
            fail "$view: pins $what ([llength $names]): [lrange $names 0 4]"
        }
    }
}
