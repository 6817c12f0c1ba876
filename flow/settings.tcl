# Settings shared by the layout stages, grouped by stage

set design viola_hpr
set build_dir $::env(FLOW_BUILD)
set threads $::env(THREADS)
set_thread_count $threads

# Hooks
# A tool may add its own commands at named points of a stage. FLOW_HOOKS names
# a file of procs called hook_POINT.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}
proc run_hook {point args} {
    if {[info commands ::hook_$point] ne ""} {
        ::hook_$point {*}$args
    }
}

# Kit views
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { set _ $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram_32x46}
set macro_lefs [lmap macro $macro_masters { set _ $platform/lef/$macro.lef }]

proc corner_libs {corner} {
    global lib_dir macro_masters
    set files {}
    foreach vt {R L SL} {
        foreach group {INVBUF_%sVT_%s_nldm_220122 SIMPLE_%sVT_%s_nldm_211120 AO_%sVT_%s_nldm_211120 OA_%sVT_%s_nldm_211120} {
            lappend files $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        lappend files $lib_dir/$macro.lib
    }
    return $files
}

proc read_views {corner} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
}

# Several corners in one session, each library read for its own corner
proc read_corner_views {corners} {
    global tech_lef cell_lefs macro_lefs
    define_corners {*}$corners
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Nets from a clock port through the buffers ahead of its first gate or mux
proc clock_trunk_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend nets {*}[clock_trunk_nets [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    return $nets
}

# Constraints of func and shift mode after the tree, at SS and FF. The shift
# scenes come before the shift constraints, so that the port budgets find the
# scan clocks' mean arrival at both corners.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_sdc -mode func constraints/func.sdc
    set_propagated_clock [all_clocks]
    set_mode shift
    define_scene shift_SS -mode shift -liberty [corner_libs SS]
    define_scene shift_FF -mode shift -liberty [corner_libs FF]
    read_sdc -mode shift constraints/shift.sdc
    set_propagated_clock [all_clocks]
    set_mode func
}

proc read_mode_constraints {mode} {
    read_sdc constraints/$mode.sdc
}

# Cells the layout may not add
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DFFASRHQN* *DLL* *DHL*}

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set target_utilization 0.63
set aspect_ratio 1.6
# Growth still to come after the scan netlist. Placement repair took 10% of
# the cell area at the first layout, and the clock tree and hold buffers take
# a few points more.
set growth_margin 0.15
set core_margin 2.16
set macro_halo 1.0
# Channel between a mirrored pair, whose two pin edges share it
set pair_channel 12.0
# Channel in front of a single macro
set single_channel 7.0
# Gap between the backs of neighbouring pairs
set back_gap 2.2
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
# Share of the die height, centred, that takes the request and reply pins
set pin_band 0.46

# Power grid
set supply_volts 0.70
set bump_pitch 50.0
set pad_size 16.0
# Pitches of each net's straps. M8 and M9 carry only power, so their straps
# are as wide as the deck allows (2 um) with the 1 um spacing that wide metal
# needs, a third of each layer for each net. The first grid, with 1.6 um
# straps at 6.4 and 8 um, dropped 3.0% at the workload's power.
array set strap_pitch {M5 2.7 M6 5.4 M7 5.4 M8 6.0 M9 6.0}
set top_strap_width 2.0
set top_strap_spacing 1.0

# Bumps alternate VDD and VSS on a square grid centred on the die.
proc bump_sites {die_width die_height} {
    global bump_pitch pad_size
    set columns [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
    set rows [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
    set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
    set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
    set sites {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
            lappend sites [list $net [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $row * $bump_pitch}]]
        }
    }
    return $sites
}

# Placement
set place_density 0.66
set signal_layers M2-M7
set clock_layers M4-M7

# Clock tree
# SLVT buffers only: the fastest threshold keeps the insertion delay under
# its cap, and without inverters an SRAM can join any net of its tree. The
# slew aim at SS keeps clock pins under 60 ps at TT.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 40
set clock_max_slew 70
set trunk_layers M6-M7
# Each SRAM clock pin gets its own buffer on the register tree. A micron of
# wire to reach the feed net counts as this many ps off the registers' median.
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set sram_buffer_delay 45
set sram_reach_cost 0.3
set scan_trunk_buffer BUFx12f_ASAP7_75t_L
# Hold repair may use the kit's delay cells, which the general list bars.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 5
# Percent of the slew limit kept in hand on the constant test nets, since no
# repair after the tree sees them and routing adds wire.
set constant_slew_margin 20

# Routing
# Signals and clocks stay on M2 to M7, with M1 for pin access alone.
set bottom_signal_layer M2
set top_signal_layer M7
set filler_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# Early drop analysis
# Inputs toggle in one cycle of six. A placed design has no clock tree yet, so
# the cells' power is raised by a quarter for it.
set input_activity 0.15
set clock_tree_share 0.25
set macro_power_mw [dict create fakeram_256x128 2.0 fakeram7_128x64 0.9 fakeram_32x46 0.4]
set drop_target_pct 2.4
