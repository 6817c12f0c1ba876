# Scan chains: stitched by location after the first global placement

source flow/scan_trace.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set chain_count 32
set chains_per_phase 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
# Bin of the distance map that picks the flops a group hands to its neighbour
set spill_bin [expr {4 * $dbu}]

# Flops {inst x y phase domain} in rows across the set, boustrophedon, rising
# or falling. Rows are as tall as the spacing that keeps a link shortest at the
# set's mean density.
proc scan_rows {records rising} {
    if {[llength $records] < 2} {
        return $records
    }
    set xs [lsort -integer [lmap record $records { lindex $record 1 }]]
    set ys [lsort -integer [lmap record $records { lindex $record 2 }]]
    set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
    set pitch [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $records]))}]
    set keyed {}
    foreach record $records {
        lassign $record inst x y
        set row [expr {int(($rising ? $y - [lindex $ys 0] : [lindex $ys end] - $y) / $pitch)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $record]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A run of flops up the west half of its band and down the east half, so that
# it starts and ends at the bottom, nearest the scan ports on the south edge.
proc scan_u_path {records} {
    set sorted [lsort -integer -index 1 $records]
    set middle [expr {[llength $sorted] / 2}]
    concat [scan_rows [lrange $sorted 0 [expr {$middle - 1}]] 1] [scan_rows [lrange $sorted $middle end] 0]
}

# The count candidates nearest to where the targets lie: a distance map over
# bins that hold a target, with the distance to the targets' centre as the
# tie-break. Returns {chosen rest}.
proc scan_nearest {candidates targets count} {
    global spill_bin block
    set die [$block getDieArea]
    set columns [expr {[$die xMax] / $spill_bin + 1}]
    set rows [expr {[$die yMax] / $spill_bin + 1}]
    array set distance {}
    set front {}
    set sum_x 0.0
    set sum_y 0.0
    foreach record $targets {
        set bin [expr {[lindex $record 1] / $spill_bin}],[expr {[lindex $record 2] / $spill_bin}]
        if {![info exists distance($bin)]} {
            set distance($bin) 0
            lappend front $bin
        }
        set sum_x [expr {$sum_x + [lindex $record 1]}]
        set sum_y [expr {$sum_y + [lindex $record 2]}]
    }
    set centre_x [expr {$sum_x / max(1, [llength $targets])}]
    set centre_y [expr {$sum_y / max(1, [llength $targets])}]
    while {[llength $front]} {
        set next {}
        foreach bin $front {
            lassign [split $bin ,] column row
            foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
                set neighbour_column [expr {$column + $dx}]
                set neighbour_row [expr {$row + $dy}]
                if {$neighbour_column < 0 || $neighbour_row < 0 || $neighbour_column >= $columns || $neighbour_row >= $rows} continue
                set neighbour $neighbour_column,$neighbour_row
                if {![info exists distance($neighbour)]} {
                    set distance($neighbour) [expr {$distance($bin) + 1}]
                    lappend next $neighbour
                }
            }
        }
        set front $next
    }
    set keyed {}
    foreach record $candidates {
        lassign $record inst x y
        set bin [expr {$x / $spill_bin}],[expr {$y / $spill_bin}]
        lappend keyed [list $distance($bin) [expr {hypot($x - $centre_x, $y - $centre_y)}] $record]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    list [lmap item [lrange $keyed 0 [expr {$count - 1}]] { lindex $item 2 }] \
        [lmap item [lrange $keyed $count end] { lindex $item 2 }]
}

proc scan_centre {records} {
    set sum_x 0.0
    set sum_y 0.0
    foreach record $records {
        set sum_x [expr {$sum_x + [lindex $record 1]}]
        set sum_y [expr {$sum_y + [lindex $record 2]}]
    }
    set count [expr {max(1, [llength $records])}]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc scan_distance {from to} {
    expr {abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}
}

# Runs of the given lengths cut from an ordered list
proc scan_cut {order lengths} {
    set start 0
    set runs {}
    foreach length $lengths {
        lappend runs [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length
    }
    return $runs
}

proc scan_even_lengths {total count} {
    set lengths {}
    for {set index 0} {$index < $count} {incr index} {
        lappend lengths [expr {$total / $count + ($index < $total % $count)}]
    }
    return $lengths
}

# Scan flops by phase group
foreach phase {0 1 2 3} {
    set group($phase) {}
}
set first_stages 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [scan_clock_of_inst $inst]
    if {![llength $clock]} {
        error "scan_stitch: no clock mux found behind the clock of [$inst getName]"
    }
    if {[scan_is_first_stage $inst]} {
        puts "scan_stitch: [$inst getName] is a synchronizer first stage and stays off the chains"
        incr first_stages
        continue
    }
    lassign [$inst getLocation] x y
    lassign $clock phase domain
    lappend group($phase) [list $inst $x $y $phase $domain]
}
set total 0
foreach phase {0 1 2 3} {
    incr total [llength $group($phase)]
}
puts "scan_stitch: $total scan flops, groups [lmap phase {0 1 2 3} { llength $group($phase) }], $first_stages first stages left off"

# Chain lengths within one flop of each other
set base_length [expr {$total / $chain_count}]
set longer_chains [expr {$total % $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length($chain) [expr {$base_length + ($chain < $longer_chains)}]
}
foreach phase {0 1 2 3} {
    set capacity($phase) 0
    for {set chain [expr {$chains_per_phase * $phase}]} {$chain < $chains_per_phase * ($phase + 1)} {incr chain} {
        incr capacity($phase) $length($chain)
    }
    set own($phase) $group($phase)
    set from_below($phase) {}
    set from_above($phase) {}
}

# Spill between neighbours
# The surplus left of each boundary in firing order crosses it, and only it:
# group p hands its flops nearest to group p+1 to phase p+1 chains, or takes
# group p+1's nearest. A chain holds at most half foreign flops.
set surplus 0
for {set phase 0} {$phase < 3} {incr phase} {
    set above [expr {$phase + 1}]
    incr surplus [expr {[llength $group($phase)] - $capacity($phase)}]
    set giver [expr {$surplus > 0 ? $phase : $above}]
    if {abs($surplus) + $chains_per_phase > [llength $own($giver)]} {
        error "scan_stitch: group $giver would have to hand on [expr {abs($surplus)}] flops and keeps only\
            [llength $own($giver)]; balancing the chains needs a crossing between phases that are not\
            neighbours in firing order, which is refused"
    }
    if {$surplus > 0} {
        lassign [scan_nearest $own($phase) $group($above) $surplus] from_below($above) own($phase)
        puts "scan_stitch: group $phase hands $surplus flops to phase $above chains"
    } elseif {$surplus < 0} {
        lassign [scan_nearest $own($above) $group($phase) [expr {-$surplus}]] from_above($phase) own($above)
        puts "scan_stitch: group $above hands [expr {-$surplus}] flops to phase $phase chains"
    }
}
set half [expr {$base_length / 2}]
foreach phase {0 1 2 3} {
    set below_chains [expr {([llength $from_below($phase)] + $half - 1) / $half}]
    set above_chains [expr {([llength $from_above($phase)] + $half - 1) / $half}]
    if {[llength $own($phase)] < $chains_per_phase || $below_chains + $above_chains > $chains_per_phase} {
        error "scan_stitch: phase $phase chains would take [llength $from_below($phase)] + [llength $from_above($phase)]\
            foreign flops against [llength $own($phase)] of their own; balancing them needs a crossing between\
            phases that are not adjacent, which is refused"
    }
    set crossing_chains($phase) [list $below_chains $above_chains]
}

# Chain order
# Each phase's own flops are cut west to east into eight bands, one a chain in
# the order of the chains' ports. Foreign flops are cut into the fewest runs of
# at most half a chain, each joining the nearest band. They go first when they
# fire earlier and last when they fire later, so that the tester can drive
# scan_in and strobe scan_out on the chain's own phase.
#
# The scan ports are timed against clk in func and capture mode, with 40% of
# the period outside, and sit together in two channels of the south row. So
# each chain enters and leaves through clk flops picked nearest its ports, and
# only the links from the band to them, which have the whole period, run long.
set port_domain clk
foreach phase {0 1 2 3} {
    set first_chain [expr {$chains_per_phase * $phase}]
    set ports {}
    for {set chain $first_chain} {$chain < $first_chain + $chains_per_phase} {incr chain} {
        set x 0
        foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL"} {
                error "scan_stitch: no port $port"
            }
            set box [$bterm getBBox]
            set pin($port) [list $port [$box xMin] [$box yMin]]
            set x [expr {$x + [$box xMin]}]
        }
        lappend ports [list $chain $x]
    }
    set slot 0
    foreach port [lsort -integer -index 1 $ports] {
        set chain_of($slot) [lindex $port 0]
        incr slot
    }

    set pool(own) $own($phase)
    set pool(below) $from_below($phase)
    set pool(above) $from_above($phase)
    set bands [scan_cut [lsort -integer -index 1 $pool(own)] [scan_even_lengths [llength $pool(own)] $chains_per_phase]]
    set runs {}
    set pairs {}
    foreach side {below above} {
        set foreign [lsort -integer -index 1 $pool($side)]
        foreach run [scan_cut $foreign [scan_even_lengths [llength $foreign] [lindex $crossing_chains($phase) [expr {$side eq "above"}]]]] {
            set centre [scan_centre $run]
            for {set slot 0} {$slot < $chains_per_phase} {incr slot} {
                set band_centre [scan_centre [lindex $bands $slot]]
                set distance [expr {hypot([lindex $centre 0] - [lindex $band_centre 0], [lindex $centre 1] - [lindex $band_centre 1])}]
                lappend pairs [list $distance [llength $runs] $slot]
            }
            lappend runs [list $side [llength $run]]
        }
    }
    set placed_runs {}
    for {set slot 0} {$slot < $chains_per_phase} {incr slot} {
        set run_of($slot) {}
    }
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair distance run_index slot
        if {[llength $run_of($slot)] || $run_index in $placed_runs} continue
        lappend placed_runs $run_index
        set run_of($slot) $run_index
    }

    # Ends
    for {set slot 0} {$slot < $chains_per_phase} {incr slot} {
        set chain $chain_of($slot)
        set side [expr {[llength $run_of($slot)] ? [lindex $runs $run_of($slot) 0] : "own"}]
        set first_pool [expr {$side eq "below" ? "below" : "own"}]
        set last_pool [expr {$side eq "above" ? "above" : "own"}]
        foreach end {entry exit} pool_name [list $first_pool $last_pool] port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            set best -1
            set index 0
            foreach record $pool($pool_name) {
                if {[lindex $record 4] eq $port_domain} {
                    set distance [scan_distance $record $pin($port)]
                    if {$best < 0 || $distance < $best} {
                        set best $distance
                        set best_index $index
                    }
                }
                incr index
            }
            if {$best < 0} {
                error "scan_stitch: no $port_domain flop left for the $end of chain $chain"
            }
            set ${end}($slot) [lindex $pool($pool_name) $best_index]
            set pool($pool_name) [lreplace $pool($pool_name) $best_index $best_index]
            if {$pool_name ne "own"} {
                lset runs $run_of($slot) 1 [expr {[lindex $runs $run_of($slot) 1] - 1}]
            }
        }
    }

    # Bands and runs of what is left
    set own_lengths {}
    for {set slot 0} {$slot < $chains_per_phase} {incr slot} {
        set share [expr {$length($chain_of($slot)) - 2}]
        if {[llength $run_of($slot)]} {
            incr share -[lindex $runs $run_of($slot) 1]
        }
        lappend own_lengths $share
    }
    set bands [scan_cut [lsort -integer -index 1 $pool(own)] $own_lengths]
    foreach side {below above} {
        set lengths {}
        set indices {}
        set index 0
        foreach run $runs {
            if {[lindex $run 0] eq $side} {
                lappend lengths [lindex $run 1]
                lappend indices $index
            }
            incr index
        }
        foreach run_index $indices run [scan_cut [lsort -integer -index 1 $pool($side)] $lengths] {
            set run_flops($run_index) [scan_u_path $run]
        }
    }

    for {set slot 0} {$slot < $chains_per_phase} {incr slot} {
        # hclk flops share phase 3 but not its tree, so each domain keeps to one run.
        set band [lindex $bands $slot]
        set own_path {}
        foreach domain [lsort -unique [lmap record $band { lindex $record 4 }]] {
            lappend own_path {*}[scan_u_path [lsearch -all -inline -index 4 $band $domain]]
        }
        set run {}
        set side own
        if {[llength $run_of($slot)]} {
            set side [lindex $runs $run_of($slot) 0]
            set run $run_flops($run_of($slot))
        }

        # Either run may go backwards, whichever makes the joints shortest.
        set best {}
        foreach own_run [list $own_path [lreverse $own_path]] {
            foreach foreign_run [list $run [lreverse $run]] {
                switch $side {
                    below { set parts [list $foreign_run $own_run] }
                    above { set parts [list $own_run $foreign_run] }
                    own { set parts [list $own_run] }
                }
                set previous $entry($slot)
                set cost 0
                foreach part $parts {
                    incr cost [scan_distance $previous [lindex $part 0]]
                    set previous [lindex $part end]
                }
                incr cost [scan_distance $previous $exit($slot)]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $parts]
                }
            }
        }
        set items [list $entry($slot)]
        foreach part [lindex $best 1] {
            if {[llength $items] > 1} {
                lappend items lockup
            }
            lappend items {*}$part
        }
        lappend items $exit($slot)
        set order($chain_of($slot)) $items
    }
    array unset chain_of
    array unset run_of
    array unset run_flops
    array unset entry
    array unset exit
}

# Every crossing joins neighbours in firing order through a lockup latch
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set phase [expr {$chain / $chains_per_phase}]
    set previous ""
    set latched 0
    set flops 0
    foreach item $order($chain) {
        if {$item eq "lockup"} {
            set latched 1
            continue
        }
        incr flops
        set item_phase [lindex $item 3]
        if {$previous eq ""} {
            set first $item_phase
        }
        if {$previous ne "" && $item_phase != $previous} {
            if {abs($item_phase - $previous) != 1 || !$latched} {
                error "scan_stitch: chain $chain would cross from phase $previous to phase $item_phase\
                    [expr {$latched ? {} : {without a lockup latch}}]; only neighbours in firing order may meet"
            }
        }
        set previous $item_phase
        set latched 0
    }
    if {$flops != $length($chain) || $first ni [list [expr {$phase - 1}] $phase] || $previous ni [list $phase [expr {$phase + 1}]]} {
        error "scan_stitch: chain $chain has $flops flops from phase $first to phase $previous, not $length($chain) from phase $phase"
    }
}

# Port buffers sit at their pins until placement moves them.
proc scan_port_buffer {name port} {
    global block port_buffer_master
    set buffer [odb::dbInst_create $block $port_buffer_master $name]
    set pin [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Stitching
if {[llength [[$block findNet "scan_in\[0\]"] getITerms]]} {
    error "scan_stitch: scan_in\[0\] has loads already; the chains are stitched once"
}
set link_length 0
set longest_link 0
set links 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_net [$block findNet "scan_in\[$chain\]"]
    set out_net [$block findNet "scan_out\[$chain\]"]

    # The RTL ties scan_out low.
    foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIELO* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$out_net getITerms]]} {
        error "scan_stitch: scan_out\[$chain\] has drivers besides its tie cell"
    }

    set buffer [scan_port_buffer scan_in${chain}_port "scan_in\[$chain\]"]
    [$buffer findITerm A] connect $in_net
    set net [odb::dbNet_create $block scan_in${chain}_buffered]
    [$buffer findITerm Y] connect $net

    set previous ""
    set lockup_index 0
    foreach item $order($chain) {
        if {$item eq "lockup"} {
            set launch [lindex $previous 0]
            set name scan_lockup${chain}_$lockup_index
            set latch [odb::dbInst_create $block $lockup_master $name]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$launch getLocation]
            $latch setPlacementStatus PLACED
            incr lockup_index
            incr lockups
            continue
        }
        lassign $item inst x y
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
        if {$previous ne ""} {
            set link [expr {abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
            incr link_length $link
            incr links
            set longest_link [expr {max($longest_link, $link)}]
        }
        set previous $item
    }

    set buffer [scan_port_buffer scan_out${chain}_port "scan_out\[$chain\]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net

    set phases [lsort -unique -integer [lmap item $order($chain) {
        if {$item eq "lockup"} continue
        lindex $item 3
    }]]
    puts [format "scan_stitch: chain %2d phase %d: %d flops, phases %s, %d lockups" \
        $chain [expr {$chain / $chains_per_phase}] $length($chain) [join $phases ,] $lockup_index]
}
puts [format "scan_stitch: %d chains, %d flops, %d lockup latches; links between flops %.0f um in all, %.2f um mean, longest %.1f um" \
    $chain_count $total $lockups [expr {double($link_length) / $dbu}] [expr {double($link_length) / $dbu / $links}] \
    [expr {double($longest_link) / $dbu}]]
