# Floorplan: outline from the synthesized area, macro rows, taps, channel blockages, pins

source flow/settings.tcl
set out_dir $build_dir/floorplan
file mkdir $out_dir

read_views SS
read_verilog $build_dir/synth/$design.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Measured area
# Each flop will become its scan twin, so count the twin's area now.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
        set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / 1e6}]
    }
}
set planned_cells [expr {($cell_area + $scan_growth) * (1 + $growth_margin)}]
set core_area [expr {($planned_cells + $macro_area) / $target_utilization}]

# Outline, 1.6 times as tall as wide, on the site and row grid
set core_width [expr {$site_width * round(sqrt($core_area / $aspect_ratio) / $site_width)}]
set rows [expr {2 * round($core_width * $aspect_ratio / $row_height / 2)}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2 (scan twins +%.0f), planned with +%.0f%% growth %.0f um2, macros %.0f um2" \
    $cell_area $scan_growth [expr {100 * $growth_margin}] $planned_cells $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, aspect %.3f, planned utilization %.1f%%" \
    $core_width $core_height $rows $die_width $die_height [expr {$core_height / $core_width}] \
    [expr {100 * ($planned_cells + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros by master and instance path
# Bank k sits under g_bank[k] and lane l under g_lane[l]. Separators in the flat
# names may be dots, slashes or escapes, so only the indices are matched.
set banks {}
set range_memories {}
set tree_memories {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} continue
    set name [$inst getName]
    if {[regexp {bank\D{0,3}(\d+)} $name -> bank]} {
        dict set banks $bank $inst
    } elseif {[regexp {lane\D{0,3}(\d+)} $name -> lane]} {
        if {$master eq "fakeram_256x128"} {
            dict set range_memories $lane $inst
        } else {
            dict lappend tree_memories $lane [list $master $name $inst]
        }
    } else {
        error "floorplan: macro $name ($master) belongs to no bank or lane"
    }
}
set lanes [dict size $range_memories]
puts "floorplan: [dict size $banks] banks, $lanes range memories, [llength [concat {*}[dict values $tree_memories]]] tree memories"
if {[dict size $banks] != 16 || $lanes < 1 || $lanes > 2} {
    error "floorplan: expected 16 banks and one range memory per lane"
}

# Macro rows
# Each row runs west to east: the lane's range memory, then four mirrored bank
# pairs whose pin edges face a shared channel. North row macros are turned S
# or FS and south row ones N or FN, so clock and control pins face the middle.
set big_width 16.72
set big_height 84.0
set row_macros 9
set spare [expr {$core_width - $row_macros * $big_width - 3 * $back_gap}]
set channel_scale [expr {$spare / (4 * $pair_channel + $single_channel)}]
set pair_gap [expr {$site_width * floor($pair_channel * $channel_scale / $site_width)}]
set single_gap [expr {$site_width * floor($single_channel * $channel_scale / $site_width)}]
puts [format "floorplan: macro row needs %.1f um with the nominal channels, core is %.1f um, channels %.2f (pairs) and %.2f um" \
    [expr {$row_macros * $big_width + 3 * $back_gap + 4 * $pair_channel + $single_channel}] $core_width $pair_gap $single_gap]
if {$pair_gap < 0.75 * $pair_channel} {
    error "floorplan: the macro rows do not fit the core width"
}

# The pins of a macro flipped about x (S, FS) fall between the M4 tracks at a
# row edge, and the router then finds no way into them. place_macro without
# -exact moves the macro onto the tracks. Where that lifts it past the core
# edge, it goes down by one track pitch instead.
proc place_at {inst x y orient} {
    global core_margin core_height site_width pin_layer_horizontal
    set x [expr {$core_margin + $site_width * round(($x - $core_margin) / $site_width)}]
    set x [expr {0.001 * round(1000 * $x)}]
    set y [expr {0.001 * round(1000 * $y)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set core_top [expr {round(1000 * ($core_margin + $core_height))}]
    if {[[$inst getBBox] yMax] > $core_top} {
        set pitch [lindex [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_horizontal]] getGridPatternY 0] end]
        lassign [$inst getLocation] placed_x placed_y
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list [expr {$placed_x / 1000.0}] [expr {($placed_y - $pitch) / 1000.0}]] \
            -orientation $orient -exact
    }
    $inst setPlacementStatus FIRM
}

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set north_y [expr {$core_top - $big_height}]
set south_y $core_bottom
set row_lanes {north 0 south 1}

# Pin channels of each row, for the soft blockages and the south pins
set channels {}
dict for {row lane} $row_lanes {
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    set pins_east [expr {$row eq "north" ? "R180" : "MY"}]
    set pins_west [expr {$row eq "north" ? "MX" : "R0"}]
    set x $core_left
    if {[dict exists $range_memories $lane]} {
        place_at [dict get $range_memories $lane] $x $y $pins_east
    }
    set x [expr {$x + $big_width}]
    lappend channels [list $row $x [expr {$x + $single_gap}]]
    set x [expr {$x + $single_gap}]
    set first_bank [expr {$row eq "north" ? 0 : 8}]
    for {set pair 0} {$pair < 4} {incr pair} {
        set bank [expr {$first_bank + 2 * $pair}]
        place_at [dict get $banks $bank] $x $y $pins_east
        set x [expr {$x + $big_width}]
        lappend channels [list $row $x [expr {$x + $pair_gap}]]
        set x [expr {$x + $pair_gap}]
        place_at [dict get $banks [expr {$bank + 1}]] $x $y $pins_west
        set x [expr {$x + $big_width + $back_gap}]
    }
}

# Tree memories of each lane against its own macro row, in the west third.
# Each pair of one master is mirrored about a channel, as the banks are.
set tree_gap 6.0
set tree_channel 5.0
dict for {lane memories} $tree_memories {
    set row [expr {$lane == 0 ? "north" : "south"}]
    set pins_east [expr {$row eq "north" ? "R180" : "MY"}]
    set pins_west [expr {$row eq "north" ? "MX" : "R0"}]
    set x $core_left
    foreach master {fakeram7_128x64 fakeram_32x46} {
        set members [lsort -index 1 [lsearch -all -inline -index 0 $memories $master]]
        foreach member $members side {east west} {
            if {$member eq ""} continue
            set inst [lindex $member 2]
            set master_height [expr {[[$inst getMaster] getHeight] / 1000.0}]
            set master_width [expr {[[$inst getMaster] getWidth] / 1000.0}]
            set y [expr {$row eq "north" ? $north_y - $tree_gap - $master_height : $south_y + $big_height + $tree_gap}]
            place_at $inst $x $y [expr {$side eq "east" ? $pins_east : $pins_west}]
            set x [expr {$x + $master_width + ($side eq "east" ? $tree_channel : $back_gap)}]
        }
    }
}

# Halos and taps
# Rows stop a halo short of every macro, and the taps go in after that.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channel blockages
# Soft blockages keep global placement out of the macro channels, except for
# the strip at each mouth where the bank interface registers belong.
set mouth 12.0
foreach channel $channels {
    lassign $channel row left right
    if {$row eq "north"} {
        create_blockage -soft -region [list $left [expr {$north_y + $mouth}] $right $core_top]
    } else {
        create_blockage -soft -region [list $left $core_bottom $right [expr {$south_y + $big_height - $mouth}]]
    }
}

# Pins
# Requests on the west edge and replies on the east edge, in the middle band and
# grouped by port in lane order from the top. South pins use the south row's
# channels, the clocks and test pins in the channel nearest the centre.
set band_height [expr {$pin_band * $die_height}]
set band_top [expr {($die_height + $band_height) / 2}]
set ports [lsort -dictionary [lmap port [$block getBTerms] { $port getName }]]
for {set port 0} {$port < 4} {incr port} {
    set top [expr {$band_top - $port * $band_height / 4}]
    set bottom [expr {$top - $band_height / 4}]
    set span [format "%.2f-%.2f" $bottom $top]
    set_io_pin_constraint -region left:$span -pin_names [lsearch -all -inline -regexp $ports "^req${port}_"]
    set_io_pin_constraint -group -order -pin_names [lsearch -all -inline -regexp $ports "^req${port}_"]
    set_io_pin_constraint -region right:$span -pin_names [lsearch -all -inline -regexp $ports "^rsp${port}_"]
    set_io_pin_constraint -group -order -pin_names [lsearch -all -inline -regexp $ports "^rsp${port}_"]
}

set centre [expr {$die_width / 2}]
set south_channels [lsearch -all -inline -index 0 $channels south]
set south_channels [lsort -real -index 0 [lmap channel $south_channels {
    list [expr {abs(([lindex $channel 1] + [lindex $channel 2]) / 2 - $centre)}] {*}$channel
}]]
set south_channels [lmap channel $south_channels { lrange $channel 1 end }]
# Three M5 tracks a pin
set pin_pitch 0.144
set south_ports [concat \
    [lsearch -all -inline -regexp $ports {^(clk|hclk|rst_n|hresetn|test_mode|scan_en|scan_clk\d)$}] \
    [lsearch -all -inline -regexp $ports {^ahb_}] \
    [lsearch -all -inline -regexp $ports {^scan_in}] \
    [lsearch -all -inline -regexp $ports {^scan_out}]]
foreach channel $south_channels {
    lassign $channel row left right
    set capacity [expr {int(($right - $left - 2 * $macro_halo) / $pin_pitch)}]
    set taken [lrange $south_ports 0 [expr {$capacity - 1}]]
    set south_ports [lrange $south_ports $capacity end]
    if {![llength $taken]} break
    set span [format "%.2f-%.2f" [expr {$left + $macro_halo}] [expr {$right - $macro_halo}]]
    set_io_pin_constraint -region bottom:$span -pin_names $taken
}
if {[llength $south_ports]} {
    error "floorplan: [llength $south_ports] south pins find no room in the south channels"
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance 2 -min_distance_in_tracks -corner_avoidance 4

write_db $out_dir/floorplan.odb
report_design_area
