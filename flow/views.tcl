# Hand-off views of the routed block: the LEF abstract, or one corner's SPEF with its func or shift model

source flow/settings.tcl
set view $::env(VIEW)
set out_dir $::env(VIEWS_BUILD)
set work_dir $out_dir/work
file mkdir $work_dir

# LEF abstract
if {$view eq "lef"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_db $build_dir/spares/spares.odb
    write_abstract_lef -bloat_occupied_layers $work_dir/$design.full.lef

    # The writer closes every layer that the cells or wires use, implants and
    # the supply layers too, and lists every rail and via of VDD and VSS. The
    # chip needs M1 to M7 closed and the supplies only on M8 and M9, where its
    # grid lands, so the rest is left out along with the via definitions.
    set closed_layers {M1 M2 M3 M4 M5 M6 M7}
    set supply_layers {M8 M9}
    set full [open $work_dir/$design.full.lef]
    set lef [open $out_dir/$design.lef w]
    set in_macro 0
    set previous "-"
    set skip_to ""
    set allowed {}
    set keep 1
    set pins 0
    set supplies 0
    set supply_shapes 0
    set obstructions {}
    while {[gets $full line] >= 0} {
        set words [regexp -all -inline {[^ ;]+} $line]
        set keyword [lindex $words 0]
        if {$skip_to ne ""} {
            if {$line eq $skip_to} {
                set skip_to ""
            }
            continue
        }
        if {!$in_macro} {
            if {$keyword eq "VIA"} {
                set skip_to "END [lindex $words 1]"
                continue
            }
            if {$line eq "" && $previous eq ""} {
                continue
            }
            set in_macro [expr {$keyword eq "MACRO"}]
            set previous $line
            puts $lef $line
            continue
        }
        switch -- $keyword {
            PIN {
                set allowed {}
                set keep 1
                incr pins
            }
            USE {
                if {[lindex $words 1] in {POWER GROUND}} {
                    set allowed $supply_layers
                    incr supplies
                }
            }
            OBS {
                set allowed $closed_layers
            }
            LAYER {
                set keep [expr {$allowed eq {} || [lindex $words 1] in $allowed}]
                if {!$keep} {
                    continue
                }
                if {$allowed eq $closed_layers} {
                    lappend obstructions [lindex $words 1]
                }
            }
            VIA {
                if {$allowed ne {}} {
                    continue
                }
            }
            RECT - POLYGON {
                if {!$keep} {
                    continue
                }
                if {$allowed eq $supply_layers} {
                    incr supply_shapes
                }
            }
        }
        puts $lef $line
    }
    close $full
    close $lef
    if {$supply_shapes == 0 || $obstructions ne $closed_layers} {
        error "views: the abstract has $supply_shapes supply shapes and obstructions on {$obstructions}"
    }
    puts "views: $design.lef with [expr {$pins - $supplies}] signal pins, $supplies supply pins\
        with $supply_shapes shapes on $supply_layers, obstructions on $obstructions"
    exit
}

# One corner a session
# With several corners loaded, a fast model can take the slow clock-to-output,
# which hides hold misses at the chip.
set corner $::env(VIEW_CORNER)
read_views $corner
read_db $build_dir/spares/spares.odb

# Parasitics
# The func session extracts and writes the corner's SPEF, and the shift
# session reads it back, so that both models time the same wires.
set spef $out_dir/${design}_$corner.spef
if {$view eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# Constraints of the mode after the tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Scan clocks and scan port slack for the shift protocol
if {$view eq "shift"} {
    set clocks [open $work_dir/shift_${corner}_clocks.tsv w]
    puts $clocks [join {clock period rise fall} \t]
    foreach clock [lsort -dictionary [lmap clock [all_clocks] { get_name $clock }]] {
        set times [concat [get_property [get_clocks $clock] period] \
            [lmap edge [[get_clocks $clock] waveform] { sta::time_sta_ui $edge }]]
        puts $clocks [join [concat $clock [lmap time $times { format %.3f $time }]] \t]
    }
    close $clocks
    foreach {ports direction} {scan_in* -from scan_out* -to} {
        foreach check {max min} {
            set slacks [lmap path [find_timing_paths $direction [get_ports $ports] -path_delay $check -group_path_count 1000] {
                get_property $path slack
            }]
            puts "views: shift $corner [string trimright $ports *] [dict get {max setup min hold} $check] slack\
                [format %.1f [tcl::mathfunc::min {*}$slacks]] ps"
        }
    }
}

# Timing model, without supply pins, which are added afterwards
set model ${design}[expr {$view eq "shift" ? "_shift" : ""}]_$corner
write_timing_model -library_name $model $work_dir/${view}_$corner.lib
puts "views: $model in ${view}_$corner.lib[expr {$view eq "func" ? ", ${design}_$corner.spef" : ""}]"
