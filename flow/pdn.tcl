# Power grid: M1 rails to M9 straps under the VDD and VSS bumps

source flow/settings.tcl
set out_dir $build_dir/pdn
file mkdir $out_dir

read_views SS
read_db $build_dir/floorplan/scan.odb
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 carry power only, M5 to M7 share their tracks with signals.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch(M5) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch(M6) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch $strap_pitch(M7) -offset 1.000
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing -pitch $strap_pitch(M8) -offset 2.000
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing -pitch $strap_pitch(M9) -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches on V6 and V8 than pdngen picks, which break via spacing
# (V6) and the GDS wire check (V8) on this kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.080
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supplies
# Their VDD and VSS pins are M4 bars across the whole macro, which the core M5
# straps cross.
define_pdn_grid -name sram -macro -cells {fakeram.*} -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Feed points
# Each bump is a 16 um pad on the M9 straps of its net beneath it, in contact
# along the whole strap length that the pad covers. Sign-off and the early drop
# analysis feed each rail at points spaced one strap width apart along those
# lengths. One point per strap at the pad's centre would add a spreading drop
# in the strap that the pad does not have.
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]
set half [expr {$pad_size / 2}]
set steps [expr {int($pad_size / $top_strap_width)}]
set points {}
foreach site [bump_sites $die_width $die_height] {
    lassign $site net_name x y
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            if {abs($centre - $x) > $half} continue
            for {set step 0} {$step < $steps} {incr step} {
                set point_y [expr {$y - $half + ($step + 0.5) * $pad_size / $steps}]
                if {[$box yMin] / 1000.0 <= $point_y && [$box yMax] / 1000.0 >= $point_y} {
                    lappend points [list $net_name [format %.3f $centre] [format %.3f $point_y]]
                }
            }
        }
    }
}
set channel [open $out_dir/sources.txt w]
foreach point $points {
    puts $channel [join $point " "]
}
close $channel
foreach net_name {VDD VSS} {
    puts "pdn: $net_name fed at [llength [lsearch -all -index 0 $points $net_name]] points under [llength [lsearch -all -index 0 [bump_sites $die_width $die_height] $net_name]] bumps"
}

write_db $out_dir/pdn.odb
