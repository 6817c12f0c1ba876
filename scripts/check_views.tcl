# Reads the views of the block back: the netlist, the LEF abstract, the chain map,
# the GDS and the manifest. The Liberty models are read in scripts/check_view_models.tcl
# and the spare map in scripts/check_spare_map.tcl.

source [file dirname [info script]]/views_common.tcl
set dir $::env(VIEWS_BUILD)
set top $::env(VIEWS_TOP)
set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set chain_count 32
set chains_per_phase 8

set chain_map $dir/${top}_chains.tsv
set chain_summary $dir/${top}_chains.txt
set manifest $dir/MANIFEST.tsv
set views [list $dir/$top.v $dir/$top.lef $dir/$top.gds $chain_map $chain_summary $dir/${top}_spares.tsv]
require_files [concat $views $manifest]

# Ports of the netlist, and its scan flops and lockup latches
set ports [port_bits [netlist_declarations $dir/$top.v]]
set scan_cells [dict create]
set scan_flops 0
set netlist [open $dir/$top.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+((?:SDF|DLL)\w*)\s+\\?(\S+)\s+\(} $line -> cell name]} {
        dict set scan_cells $name $cell
        if {[string match SDF* $cell]} {
            incr scan_flops
        }
    }
}
close $netlist
set outputs [lsort [dict keys [dict filter $ports value output]]]
puts "check_views: netlist $top has [dict size $ports] port bits, [llength $outputs] of them outputs,\
    $scan_flops scan flops and [expr {[dict size $scan_cells] - $scan_flops}] lockup latches"
if {!$scan_flops} {
    fail "no scan flops found in $dir/$top.v"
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
compare_pins $top.lef $lef_pins $ports
if {[llength $supplies] < 2} {
    fail "$top.lef: supplies [join $supplies {, }]"
}

# Chain map against the netlist
set columns {chain phase position instance cell polarity lockup}
set map [open $chain_map]
set header [split [gets $map] \t]
if {$header ne $columns} {
    fail "[file tail $chain_map]: header {$header}, not {$columns}"
}
set chains [dict create]
set listed [dict create]
set unknown {}
set changed {}
set unparsed 0
while {[gets $map line] >= 0} {
    set row [split $line \t]
    if {[llength $row] != 7 || ![string is integer -strict [lindex $row 0]]} {
        incr unparsed
        continue
    }
    lassign $row chain phase position instance cell polarity lockup
    dict lappend chains $chain $row
    if {$cell eq "port"} {
        continue
    }
    set name [string map {\\ {}} $instance]
    dict incr listed $name
    if {![dict exists $scan_cells $name]} {
        lappend unknown $name
    } elseif {[dict get $scan_cells $name] ne $cell || ($lockup eq "yes") != [string match DLL* $cell]} {
        lappend changed "$name ($cell, lockup $lockup, in the netlist [dict get $scan_cells $name])"
    }
}
close $map
if {$unparsed} {
    fail "[file tail $chain_map]: $unparsed lines not parsed"
}
if {[llength $unknown]} {
    fail "[file tail $chain_map]: [llength $unknown] instances not in the netlist, such as [lrange $unknown 0 2]"
}
if {[llength $changed]} {
    fail "[file tail $chain_map]: [llength $changed] instances of another cell, such as [lrange $changed 0 1]"
}
set twice [dict keys [dict filter $listed script {name count} { expr {$count > 1} }]]
set unlisted [lmap name [dict keys $scan_cells] { if {[dict exists $listed $name]} continue; set name }]
if {[llength $twice] || [llength $unlisted]} {
    fail "[file tail $chain_map]: [llength $twice] instances listed twice, [llength $unlisted] scan cells of the netlist\
        not listed, such as [lrange [concat $twice $unlisted] 0 2]"
}

# Chain ends and lengths
set lengths [dict create]
set chain_ends [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set rows [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]
    set flops [lmap row $rows { if {[lindex $row 4] eq "port" || [lindex $row 6] eq "yes"} continue; set row }]
    set phase [expr {$chain / $chains_per_phase}]
    if {[llength $flops] == 0 || [lrange [lindex $rows 0] 1 4] ne [list $phase 0 "scan_in\[$chain\]" port]
        || [lrange [lindex $rows end] 3 4] ne [list "scan_out\[$chain\]" port] || [lindex $rows end 1] != $phase} {
        fail "[file tail $chain_map]: chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] on phase $phase"
        continue
    }
    dict set lengths $chain [llength $flops]
    dict set chain_ends $chain [list [lindex $flops 0 1] [lindex $flops end 1] [lindex $rows end 5]]
}
set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
set lockups 0
dict for {chain rows} $chains {
    incr lockups [llength [lsearch -all -index 6 $rows yes]]
}
set sorted [lsort -integer [dict values $lengths]]
puts "check_views: [file tail $chain_map] [dict size $lengths] chains, $total flops, $lockups lockup latches,\
    lengths [lindex $sorted 0] to [lindex $sorted end]"
if {[dict size $chains] != $chain_count || $total != $scan_flops} {
    fail "[file tail $chain_map]: [dict size $chains] chains with $total flops, the netlist $scan_flops scan flops"
}

# Chain summary against the map
set summary [open $chain_summary]
set summary_rows 0
while {[gets $summary line] >= 0} {
    if {![regexp {^\s+(\d+)\s+(\d+)\s+scan_clk(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(true|inverted)\s+(.*)$} $line \
        -> chain phase clock in out length polarity latches]} {
        continue
    }
    incr summary_rows
    set expected {}
    if {[dict exists $chains $chain]} {
        foreach row [dict get $chains $chain] {
            lassign $row - latch_phase position instance - - lockup
            if {$lockup eq "yes"} {
                lappend expected "$instance after flop $position (scan_clk$latch_phase)"
            }
        }
    }
    if {![dict exists $lengths $chain] || $phase != $chain / $chains_per_phase || $clock != $phase || $in != $chain || $out != $chain
        || $length != [dict get $lengths $chain] || $polarity ne [lindex [dict get $chain_ends $chain] 2]
        || $latches ne [expr {[llength $expected] ? [join $expected {; }] : "none"}]} {
        fail "[file tail $chain_summary]: chain $chain reads {[string trim $line]}, unlike the map"
    }
}
close $summary
puts "check_views: [file tail $chain_summary] $summary_rows chain lines"
if {$summary_rows != $chain_count} {
    fail "[file tail $chain_summary]: $summary_rows chain lines, not $chain_count"
}

# GDS top cell and size against the LEF, read in KLayout
set status [catch {exec $::env(VIEWS_KLAYOUT) -zz -rd gds=$dir/$top.gds -rd lef=$dir/$top.lef -rd top=$top \
    -r [file dirname [info script]]/check_gds.py 2>@1} text]
set lines [lmap line [split $text \n] { if {![string match check_views:* $line]} continue; set line }]
foreach line $lines {
    if {[string match "check_views: FAIL *" $line]} {
        incr failures
    }
    puts $line
}
if {$status && ![llength [lsearch -all $lines "check_views: FAIL *"]]} {
    fail "the GDS check stopped: [lindex [split $text \n] end]"
}

# Manifest
# Every file of the folder but the work area is listed, and every listed file
# has the size and sha256 given.
set listed_files [dict create]
set commit ""
set file [open $manifest]
set header_seen 0
while {[gets $file line] >= 0} {
    if {[string match #* $line]} {
        regexp {commit ([0-9a-f]{40})} $line -> commit
        continue
    }
    set fields [split $line \t]
    if {!$header_seen} {
        set header_seen [expr {$fields eq {file view bytes sha256}}]
        if {!$header_seen} {
            fail "[file tail $manifest]: header {$fields}"
        }
        continue
    }
    if {[llength $fields] != 4 || ![regexp {^[0-9a-f]{64}$} [lindex $fields 3]]} {
        fail "[file tail $manifest]: line not parsed: $line"
        continue
    }
    dict set listed_files [lindex $fields 0] [list [lindex $fields 2] [lindex $fields 3]]
}
close $file
if {$commit eq ""} {
    fail "[file tail $manifest]: no commit"
}
# Files of the folder outside the work area
proc folder_files {folder prefix} {
    set found {}
    foreach path [glob -nocomplain -directory $folder *] {
        set name $prefix[file tail $path]
        if {[file isdirectory $path]} {
            if {$name ne "work"} {
                lappend found {*}[folder_files $path $name/]
            }
        } elseif {$name ne "MANIFEST.tsv"} {
            lappend found $name
        }
    }
    return $found
}
set present [folder_files $dir ""]
set unlisted [lmap name $present { if {[dict exists $listed_files $name]} continue; set name }]
set missing [lmap name [concat [lmap view $views { file tail $view }] [dict keys $listed_files]] { if {$name in $present} continue; set name }]
set mismatched {}
dict for {name entry} $listed_files {
    if {$name ni $present} {
        continue
    }
    lassign $entry bytes sha
    set found [lindex [exec sha256sum $dir/$name] 0]
    if {[file size $dir/$name] != $bytes || $found ne $sha} {
        lappend mismatched "$name ([file size $dir/$name] bytes, sha256 [string range $found 0 11])"
    }
}
puts "check_views: [file tail $manifest] [dict size $listed_files] files at commit [string range $commit 0 11],\
    [expr {[dict size $listed_files] - [llength $mismatched]}] of them as listed"
foreach {what names} [list "not listed" $unlisted "listed or needed but absent" $missing "other than listed" $mismatched] {
    if {[llength $names]} {
        fail "[file tail $manifest]: files $what ([llength $names]): [lrange $names 0 4]"
    }
}

verdict "views of the block"
