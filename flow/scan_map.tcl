# Chain and phase map, traced from the database, and the netlist it belongs to

source flow/settings.tcl
source flow/scan_trace.tcl

read_views SS
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain_count 32
set chains_per_phase 8

# Scan inputs and scan outputs reached from a net through repeaters, each as
# {iterm_or_bterm inverted}
proc scan_loads {net inverted} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[scan_is_repeater $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[scan_loads $output [expr {$inverted ^ [scan_is_inverter $master]}]]
            }
        } elseif {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
            lappend loads [list $iterm $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            lappend loads [list $bterm $inverted]
        }
    }
    return $loads
}

set map [open $::env(SCAN_MAP) w]
puts $map [join {chain phase position instance cell polarity lockup} \t]
set polarity_name {true inverted}
set flops 0
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set phase [expr {$chain / $chains_per_phase}]
    set port "scan_in\[$chain\]"
    set net [$block findNet $port]
    if {$net eq "NULL"} {
        error "scan_map: no net $port"
    }
    puts $map [join [list $chain $phase 0 $port port true no] \t]
    set inverted 0
    set position 0
    set end ""
    while {$end eq ""} {
        set loads [scan_loads $net $inverted]
        if {[llength $loads] != 1} {
            error "scan_map: chain $chain after position $position reaches [llength $loads] scan inputs, not one: [lmap load $loads { expr {[string match *dbBTerm* [lindex $load 0]] ? [[lindex $load 0] getName] : "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"} }]"
        }
        lassign [lindex $loads 0] load inverted
        if {[string match *dbBTerm* $load]} {
            set end [$load getName]
            if {$end ne "scan_out\[$chain\]"} {
                error "scan_map: chain $chain ends at $end"
            }
            continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        set clock [scan_clock_of_inst $inst]
        if {![llength $clock]} {
            error "scan_map: no clock mux found behind the clock of [$inst getName]"
        }
        if {[string match DLL* $master]} {
            puts $map [join [list $chain [lindex $clock 0] $position [$inst getName] $master [lindex $polarity_name $inverted] yes] \t]
            set net [[$inst findITerm Q] getNet]
            incr lockups
        } else {
            incr position
            puts $map [join [list $chain [lindex $clock 0] $position [$inst getName] $master [lindex $polarity_name $inverted] no] \t]
            set net [[$inst findITerm QN] getNet]
            set inverted [expr {!$inverted}]
        }
        if {$position > 100000} {
            error "scan_map: chain $chain does not end"
        }
    }
    puts $map [join [list $chain $phase [expr {$position + 1}] $end port [lindex $polarity_name $inverted] no] \t]
    lappend lengths $position
    incr flops $position
}
close $map
set lengths [lsort -integer $lengths]
puts "scan_map: $chain_count chains, $flops flops, $lockups lockup latches, lengths [lindex $lengths 0] to [lindex $lengths end]"

write_verilog $::env(SCAN_NETLIST)
