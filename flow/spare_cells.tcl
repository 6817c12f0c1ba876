# Spare cell groups: grid over the standard-cell area, group contents, free sites

# Row rectangles of the standard-cell area in microns. The floorplan cut the
# rows a halo short of every macro, so the rows alone are the cell area, and
# the macros with their halos are checked against them once more here.
proc spare_cell_area {block} {
    set dbu [$block getDbUnitsPerMicron]
    set rects {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rects [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $row]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
        set keep_out [list [expr {double([$box xMin] - $margin) / $dbu}] [expr {double([$box yMin] - $margin) / $dbu}] \
            [expr {double([$box xMax] + $margin) / $dbu}] [expr {double([$box yMax] + $margin) / $dbu}]]
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 < [lindex $keep_out 2] - 1e-3 && $x1 > [lindex $keep_out 0] + 1e-3 &&
                $y0 < [lindex $keep_out 3] - 1e-3 && $y1 > [lindex $keep_out 1] + 1e-3} {
                error "spares: row at ($x0, $y0) runs into [$inst getName] or its halo"
            }
        }
    }
    return $rects
}

# Nearest point of the cell area to (x, y)
proc spare_snap {rects x y} {
    set best {}
    set best_distance 1e30
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set sx [expr {min(max($x, $x0), $x1)}]
        set sy [expr {($y0 + $y1) / 2}]
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $sx $sy]
        }
    }
    return $best
}

# Points of the cell area, one per bin of 'step' microns along each row,
# every fourth row, at which the distance to the nearest group is measured
proc spare_samples {rects step} {
    set samples {}
    set index 0
    foreach rect $rects {
        if {[incr index] % 4} continue
        lassign $rect x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        for {set x $x0} {$x <= $x1} {set x [expr {$x + $step}]} {
            lappend samples [list $x $y]
        }
        lappend samples [list $x1 $y]
    }
    return $samples
}

# Largest distance from a sample to its nearest point, with that sample
proc spare_coverage {samples points} {
    set bin 25.0
    set bins [dict create]
    foreach point $points {
        lassign $point x y
        dict lappend bins "[expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]" $point
    }
    set worst 0
    set worst_sample {}
    foreach sample $samples {
        lassign $sample x y
        set bx [expr {int(floor($x / $bin))}]
        set by [expr {int(floor($y / $bin))}]
        set nearest 1e30
        for {set ring 1} {$nearest > ($ring - 1) * $bin} {incr ring} {
            for {set dx -$ring} {$dx <= $ring} {incr dx} {
                for {set dy -$ring} {$dy <= $ring} {incr dy} {
                    if {![dict exists $bins "[expr {$bx + $dx}] [expr {$by + $dy}]"]} continue
                    foreach point [dict get $bins "[expr {$bx + $dx}] [expr {$by + $dy}]"] {
                        set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
                    }
                }
            }
            if {$ring > 20} break
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_sample $sample
        }
    }
    return [list $worst $worst_sample]
}

# Regular grid of group points at one pitch in x and y, centred on the core.
# A point that falls on a macro, its halo or a gap moves to the nearest row,
# and a point that lands within half a pitch of one already taken is dropped.
proc spare_grid {block rects pitch} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set cx0 [expr {double([$core xMin]) / $dbu}]
    set cy0 [expr {double([$core yMin]) / $dbu}]
    set cx1 [expr {double([$core xMax]) / $dbu}]
    set cy1 [expr {double([$core yMax]) / $dbu}]
    set columns [expr {int(ceil(($cx1 - $cx0) / $pitch))}]
    set rows [expr {int(ceil(($cy1 - $cy0) / $pitch))}]
    set x_start [expr {($cx0 + $cx1 - ($columns - 1) * $pitch) / 2}]
    set y_start [expr {($cy0 + $cy1 - ($rows - 1) * $pitch) / 2}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set point [spare_snap $rects [expr {$x_start + $column * $pitch}] [expr {$y_start + $row * $pitch}]]
            set taken 0
            foreach other $points {
                if {hypot([lindex $other 0] - [lindex $point 0], [lindex $other 1] - [lindex $point 1]) < $pitch / 2} {
                    set taken 1
                    break
                }
            }
            if {!$taken} {
                lappend points $point
            }
        }
    }
    return $points
}

# Free sites of each row: the row's extent less every cell that is not a
# filler, as intervals in database units keyed by the row's lower edge
proc spare_free_sites {block} {
    set occupied [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set free [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set cursor [$box xMin]
        set gaps {}
        set taken [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
        foreach interval $taken {
            lassign $interval x0 x1
            if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
            if {$x0 > $cursor} {
                lappend gaps [list $cursor $x0]
            }
            set cursor [expr {max($cursor, $x1)}]
        }
        if {$cursor < [$box xMax]} {
            lappend gaps [list $cursor [$box xMax]]
        }
        dict lappend free $y [list [$box xMin] [$row getSpacing] [$row getOrient] $gaps]
    }
    return $free
}

# Puts a cell in the free site nearest to (x, y), in microns, and takes the
# site off the free list. Only rows within 'reach' microns are searched.
proc spare_place {block free_name inst x y reach} {
    upvar 1 $free_name free
    set dbu [$block getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set tx [expr {round($x * $dbu) - $width / 2}]
    set ty [expr {round($y * $dbu)}]
    set best {}
    set best_distance 1e30
    dict for {row_y records} $free {
        if {abs($row_y - $ty) > $reach * $dbu} continue
        set record_index 0
        foreach record $records {
            lassign $record origin site orient gaps
            set gap_index 0
            foreach gap $gaps {
                lassign $gap g0 g1
                if {$g1 - $g0 >= $width} {
                    set px [expr {min(max($tx, $g0), $g1 - $width)}]
                    set px [expr {$origin + (($px - $origin) / $site) * $site}]
                    if {$px < $g0} {
                        incr px $site
                    }
                    if {$px + $width <= $g1} {
                        set distance [expr {hypot($px - $tx, $row_y - $ty)}]
                        if {$distance < $best_distance} {
                            set best_distance $distance
                            set best [list $row_y $record_index $gap_index $px $orient]
                        }
                    }
                }
                incr gap_index
            }
            incr record_index
        }
    }
    if {$best eq {}} {
        error "spares: no free site for [$inst getName] within $reach um of ($x, $y)"
    }
    lassign $best row_y record_index gap_index px orient
    $inst setOrient $orient
    $inst setLocation $px $row_y
    $inst setPlacementStatus FIRM

    # The gap splits around the cell
    set records [dict get $free $row_y]
    set record [lindex $records $record_index]
    lassign [lindex $record 3 $gap_index] g0 g1
    set pieces {}
    if {$px > $g0} {
        lappend pieces [list $g0 $px]
    }
    if {$px + $width < $g1} {
        lappend pieces [list [expr {$px + $width}] $g1]
    }
    lset record 3 [lreplace [lindex $record 3] $gap_index $gap_index {*}$pieces]
    dict set free $row_y [lreplace $records $record_index $record_index $record]
}

# One group: its cells and tie cells, with every input tied. Clock, data and
# enable pins go to tie-low; active-low set and reset pins to tie-high.
# Outputs stay open.
proc spare_group_create {block prefix contents} {
    global spare_tie_high spare_tie_low spare_tie_high_pins
    set db [ord::get_db]
    set tie_high [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${prefix}_tie_high]
    set tie_low [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${prefix}_tie_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    foreach tie [list $tie_high $tie_low] net [list $high_net $low_net] {
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
    }
    set insts [list $tie_high $tie_low]
    foreach {master count} $contents {
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} {
            error "spares: no cell $master"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set base [regsub {_ASAP7_75t_\w+$} $master {}]
            set inst [odb::dbInst_create $block $cell ${prefix}_${base}_$copy]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                $iterm connect [expr {$pin in $spare_tie_high_pins ? $high_net : $low_net}]
            }
            lappend insts $inst
        }
    }
    return $insts
}
