# Connectivity walks shared by the chain stitching and the chain map

# Buffers and inverters, which every walk passes through
proc scan_is_repeater {master} {
    regexp {^(BUF|HB\d|INV|CKINV)} $master
}
proc scan_is_inverter {master} {
    regexp {^(INV|CKINV)} $master
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# Port name reached from a net backwards through repeaters, or "" if none
proc scan_port_behind {net} {
    while {$net ne "NULL"} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        if {![scan_is_repeater [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Clock of a clock net: {phase domain mux gated}. The walk goes back through
# repeaters and clock gates to a clock mux, an AO22 whose B1 input comes from
# a port scan_clkN (phase N) and whose A1 input from the functional clock port
# (the domain). Gated is 1 behind a clock gate.
proc scan_clock_of {net} {
    global scan_clock_cache
    if {$net eq "NULL"} {
        return {}
    }
    set key [$net getName]
    if {[info exists scan_clock_cache($key)]} {
        return $scan_clock_cache($key)
    }
    set clock {}
    set driver [scan_driver $net]
    if {$driver ne "NULL" && ![string match *dbBTerm* $driver]} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[scan_is_repeater $master]} {
            set clock [scan_clock_of [[$inst findITerm A] getNet]]
        } elseif {[string match ICG* $master]} {
            set clock [scan_clock_of [[$inst findITerm CLK] getNet]]
            if {[llength $clock]} {
                lset clock 3 1
            }
        } elseif {[string match AO22* $master]} {
            set test_port [scan_port_behind [[$inst findITerm B1] getNet]]
            set func_port [scan_port_behind [[$inst findITerm A1] getNet]]
            if {[regexp {^scan_clk(\d)$} $test_port -> phase] && $func_port ne ""} {
                set clock [list $phase $func_port [$inst getName] 0]
            }
        }
    }
    set scan_clock_cache($key) $clock
    return $clock
}

proc scan_clock_of_inst {inst} {
    scan_clock_of [[$inst findITerm CLK] getNet]
}

# Functional loads of a net through repeaters, as iterms; a port counts as a
# load of its own. Scan inputs and lockup latches are left out.
proc scan_functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDF* $master]) || [string match DLL* $master]} continue
        if {[scan_is_repeater $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[scan_functional_loads $output]
            }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match {scan_out\[*\]} [$bterm getName]]} {
            lappend loads $bterm
        }
    }
    return $loads
}

# Registers in the fan-in cone of a net, through at most depth cells
proc scan_cone_registers {net depth} {
    set registers {}
    set front [list $net]
    set seen {}
    for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set driver [scan_driver $net]
            if {$driver eq "NULL" || [string match *dbBTerm* $driver]} continue
            set inst [$driver getInst]
            if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
                lappend registers $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    return $registers
}

# A synchronizer's first stage runs on an ungated clock, samples logic of the
# other functional clock's registers, and feeds one register of its own clock
# and nothing else. A register loaded from the other clock behind a clock gate
# is qualified by its enable instead.
proc scan_is_first_stage {inst} {
    set own [scan_clock_of_inst $inst]
    if {![llength $own] || [lindex $own 3]} {
        return 0
    }
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend loads {*}[scan_functional_loads [$iterm getNet]]
        }
    }
    if {[llength $loads] != 1 || [string match *dbBTerm* [lindex $loads 0]]} {
        return 0
    }
    set next [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] ne "D" || ![regexp {^(SDF|DFF)} [[$next getMaster] getName]]} {
        return 0
    }
    if {[lindex [scan_clock_of_inst $next] 1] ne [lindex $own 1]} {
        return 0
    }
    foreach source [scan_cone_registers [[$inst findITerm D] getNet] 8] {
        set other [scan_clock_of_inst $source]
        if {[llength $other] && [lindex $other 1] ne [lindex $own 1]} {
            return 1
        }
    }
    return 0
}
