# Cells and area of the synthesized netlist by unit
# Registers and macros belong to the unit in their instance path; logic belongs
# to the first register or macro that it feeds.

source flow/settings.tcl
set out_dir $build_dir/synth

read_views SS
read_verilog $out_dir/$design.v
link_design $design
set block [ord::get_db_block]

proc unit_of {name} {
    set name [string map {\\ ""} $name]
    set path {}
    foreach part [split [string map {/ .} $name] .] {
        lappend path $part
        if {[string match u_* $part]} {
            return [join $path .]
        }
    }
    return top
}

set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        set name [unit_of [$inst getName]]
        dict set unit $inst $name
        lappend queue $inst
    }
}

# Walk the fan-in of each register and macro back to other registers.
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set owner [dict get $unit $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $unit $source]} continue
                dict set unit $source $owner
                lappend next $source
            }
        }
    }
    set queue $next
}

set totals [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "unattributed"}]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set kind [expr {[$master isBlock] ? "macros" : ([$master isSequential] ? "registers" : "logic")}]
    foreach key [list $name all] {
        dict incr totals $key,cells
        dict incr totals $key,$kind
        dict set totals $key,area [expr {[dict exists $totals $key,area] ? [dict get $totals $key,area] + $area : $area}]
    }
}

set units [lsort -unique [lmap key [dict keys $totals] { lindex [split $key ,] 0 }]]
set report [open $out_dir/units.rpt w]
puts $report [format "%-28s %8s %8s %8s %6s %10s" unit cells logic regs macros area_um2]
foreach name [concat [lsearch -all -inline -not $units all] all] {
    set row [list $name]
    foreach kind {cells logic registers macros} {
        lappend row [expr {[dict exists $totals $name,$kind] ? [dict get $totals $name,$kind] : 0}]
    }
    lappend row [dict get $totals $name,area]
    puts $report [format "%-28s %8d %8d %8d %6d %10.1f" {*}$row]
}
close $report
