# Metal-only ECO on the spares layout: the AHB slave answers a transfer offered
# while its reset is held with the two-cycle ERROR (eco/ahb_reset.patch)

# The patch adds one branch under hrst, so only the next value of four
# registers while hrst is high changes. Each of them keeps its present
# next-state logic D_old, which gives the reset value while hrst is high, and
# gets gates in front of its D pin that give the new value instead:
#   hreadyout_q  D_old & ~(hrst & take)
#   hresp_q      D_old | (hrst & (take | error1))
#   state[2]     D_old | (hrst & (take | error1))
#   state[0]     D_old | (hrst & error1)
# with take = hsel & hready & htrans[1] & state in {IDLE, ERROR2} and
# error1 = (state == ERROR1). The state flops' QN outputs give the inverted
# state bits. Every gate is a spare cell, and only wires change.

source flow/settings.tcl
set in_dir $build_dir/spares
set out_dir $build_dir/eco
file mkdir $out_dir

read_corner_views {SS FF}
read_db $in_dir/spares.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lookup
# Names are compared without the escapes that DEF puts before brackets.
proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc find_one_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is on no net"
    }
    return $net
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A net and every net behind it through buffers, the same signal on each
proc buffered_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            lappend nets {*}[buffered_nets [pin_net [$iterm getInst] Y]]
        }
    }
    return $nets
}

# The copy of a signal whose driver lies nearest the point; a port's own net
# is skipped, so that the port's load stays as it is
proc nearest_copy {net point} {
    set best ""
    set best_distance 1e30
    foreach candidate [buffered_nets $net] {
        if {[llength [$candidate getBTerms]]} continue
        foreach iterm [$candidate getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [inst_centre [$iterm getInst]] x y
            set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: no driven copy of [$net getName]"
    }
    return $best
}

# Registers of the change
set registers [dict create]
foreach register {state[0] state[1] state[2] hreadyout_q hresp_q} {
    dict set registers $register [find_one_inst "^u_ahb\\.[string map {\[ \\\[ \] \\\]} $register]\\\$"]
}
set sx 0.0
set sy 0.0
dict for {register inst} $registers {
    lassign [inst_centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
}
set centre [list [expr {$sx / [dict size $registers]}] [expr {$sy / [dict size $registers]}]]
puts [format "eco: registers around (%.1f, %.1f) um" {*}[lmap value $centre { expr {$value / $dbu} }]]

# Signals that the gates read
set signals [dict create]
dict set signals hrst [nearest_copy [pin_net [find_one_inst {^u_hrst_sync\.g_copy\[0\]\.u_select$}] Y] $centre]
foreach {name port} {hsel ahb_hsel hready ahb_hready htrans1 {ahb_htrans[1]}} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    dict set signals $name [nearest_copy [$bterm getNet] $centre]
}
foreach bit {0 1 2} {
    dict set signals state${bit}_n [pin_net [dict get $registers state\[$bit\]] QN]
}
foreach {name register} {hreadyout_old hreadyout_q hresp_old hresp_q state2_old state\[2\] state0_old state\[0\]} {
    dict set signals $name [pin_net [dict get $registers $register] D]
}
dict for {name net} $signals {
    puts "eco: $name is [$net getName]"
}

# Spare cells for each function, in order of preference, with the pins that
# take its inputs. The other inputs stay on the group's tie-low net, which
# makes an AOI or OAI a NAND2 and an XNOR2 an inverter.
set functions {
    NAND2 {NAND2x1_ASAP7_75t_R {A B} AOI21x1_ASAP7_75t_R {A1 A2} OAI21x1_ASAP7_75t_R {A1 B}
           AOI22x1_ASAP7_75t_R {A1 A2} OAI22x1_ASAP7_75t_R {A1 B1}}
    NOR2  {NOR2x1_ASAP7_75t_R {A B}}
    INV   {INVx1_ASAP7_75t_R {A} INVx4_ASAP7_75t_R {A} XNOR2x2_ASAP7_75t_R {A}}
    XOR2  {XOR2x2_ASAP7_75t_R {A B}}
}
# A spare of a later choice must lie this much nearer to be taken
set choice_penalty_um 3.0

# Gates: output, function and input signals. Each gate takes the free spare
# nearest the mean place of what it drives and of the drivers of its inputs
# that are already placed, so gates come after their loads. The AHB inputs
# pass through at most four of them.
set gates {
    hreadyout_d      NOR2  {hreadyout_old_n reset_take}
    hresp_d          NAND2 {hresp_old_n respond_n}
    state2_d         NAND2 {state2_old_n respond_n}
    state0_d         NAND2 {state0_old_n reset_error1_n}
    hreadyout_old_n  INV   {hreadyout_old}
    hresp_old_n      INV   {hresp_old}
    state2_old_n     INV   {state2_old}
    state0_old_n     INV   {state0_old}
    respond_n        NOR2  {reset_take reset_error1}
    reset_take       NOR2  {select_ready_n transfer_n}
    select_ready_n   NAND2 {hsel hready}
    transfer_n       NAND2 {htrans1 reset_idle}
    reset_error1     INV   {reset_error1_n}
    reset_error1_n   NAND2 {hrst error1}
    reset_idle       NOR2  {reset_low1_n ends_differ}
    reset_low1_n     NAND2 {hrst state1_n}
    ends_differ      XOR2  {state2_n state0_n}
    error1           NOR2  {state2_n low_any}
    low_any          NAND2 {state1_n state0_n}
}
set register_inputs {hreadyout_q hreadyout_d hresp_q hresp_d state[2] state2_d state[0] state0_d}

# Free spares. A spare is free while each input is on its group's tie net
# and its output drives nothing.
proc spare_is_free {inst} {
    regexp {^spare_g\d+} [$inst getName] group
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match ${group}_* [$net getName]]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            if {[llength [[$iterm getNet] getITerms]] > 1} {
                return 0
            }
        }
    }
    return 1
}
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
    if {[spare_is_free $inst]} {
        lappend spares $inst
    }
}

# Places of the loads, registers first, and of the signals' drivers
set places [dict create]
foreach {register output} $register_inputs {
    dict lappend places $output [inst_centre [dict get $registers $register]]
}
set drivers [dict create]
dict for {name net} $signals {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set drivers $name [inst_centre [$iterm getInst]]
        }
    }
}

# Wiring
# Each gate first gets its spare and output net, then its inputs.
global_route -start_incremental
set touched [dict create]
set used {}
set gate_insts [dict create]
set gate_pins [dict create]
foreach {output function inputs} $gates {
    if {![dict exists $places $output]} {
        error "eco: $output drives nothing placed before it"
    }
    set points [dict get $places $output]
    foreach signal $inputs {
        if {[dict exists $drivers $signal]} {
            lappend points [dict get $drivers $signal]
        }
    }
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    set target [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    set best ""
    set best_cost 1e30
    set choice 0
    foreach {cell pins} [dict get $functions $function] {
        foreach inst $spares {
            if {[[$inst getMaster] getName] ne $cell} continue
            lassign [inst_centre $inst] x y
            set cost [expr {hypot($x - [lindex $target 0], $y - [lindex $target 1]) / $dbu + $choice * $choice_penalty_um}]
            if {$cost < $best_cost} {
                set best $inst
                set best_cost $cost
                set best_pins $pins
            }
        }
        incr choice
    }
    if {$best eq ""} {
        error "eco: no free spare for $function"
    }
    set inst $best
    set spares [lsearch -all -inline -not -exact $spares $inst]
    # Spares are dont_touch until they are wired, and again afterwards
    $inst setDoNotTouch 0
    set output_iterm [$inst findITerm Y]
    if {[$output_iterm getNet] ne "NULL"} {
        set old [$output_iterm getNet]
        $output_iterm disconnect
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    set net [odb::dbNet_create $block eco_ahb_$output]
    $output_iterm connect $net
    dict set signals $output $net
    dict set touched [$net getName] $net
    dict set gate_insts $output $inst
    dict set gate_pins $output [concat {*}[lmap pin $best_pins signal $inputs { list $pin $signal }]]
    foreach signal $inputs {
        dict lappend places $signal [inst_centre $inst]
    }
    lappend used [$inst getName]
    puts [format "eco: %s is %s at (%.1f, %.1f) um" $output [$inst getName] {*}[lmap value [inst_centre $inst] { expr {$value / $dbu} }]]
}
foreach {output function inputs} $gates {
    set inst [dict get $gate_insts $output]
    foreach {pin signal} [dict get $gate_pins $output] {
        set iterm [$inst findITerm $pin]
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
        $iterm connect [dict get $signals $signal]
        dict set touched [[dict get $signals $signal] getName] [dict get $signals $signal]
    }
    $inst setDoNotTouch 1
}
foreach {register signal} $register_inputs {
    set iterm [[dict get $registers $register] findITerm D]
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $signals $signal]
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $used] spares used, [dict size $touched] nets to route again"
set spare_list [open $out_dir/spares_used.txt w]
puts $spare_list "# spares that this ECO uses, by flow/eco_ahb_reset.tcl"
puts $spare_list [join [lsort -dictionary $used] \n]
close $spare_list

global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -output_drc $out_dir/drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

write_db $out_dir/eco.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_power.v

# Reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef $out_dir/$design.spef
report_design_area
foreach scene {SS FF shift_SS shift_FF} {
    puts "eco: scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
foreach register {hreadyout_q hresp_q state[2] state[0]} {
    report_checks -path_delay max -through [get_pins [[dict get $registers $register] getName]/D] -format end
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/limits.rpt
run_hook report $out_dir
