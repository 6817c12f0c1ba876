# Spare cell map of the finished layout: every spare and tie cell with its
# group, lower left corner, orientation and use, read from the database. A
# spare is used once an input leaves its group's tie net or its output drives
# a net.

set db_file $::env(SPARE_DB)
set map_file $::env(SPARE_MAP)
set top $::env(SPARE_TOP)

read_db $db_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set db_sha [lindex [exec sha256sum $db_file] 0]

# Orientations by their DEF names
set def_orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

proc spare_use {inst group} {
    if {[string match *_tie_* [$inst getName]]} {
        return tie
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match [format "spare_g%02d_*" $group] [$net getName]])} {
            return used
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return used
        }
    }
    return free
}

set rows {}
set groups [dict create]
set uses [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_g(\d+)_} $name -> group]} {
        error "spare_map: $name does not name its group"
    }
    set group [scan $group %d]
    set box [$inst getBBox]
    lappend rows [list $name [[$inst getMaster] getName] $group \
        [format %.3f [expr {[$box xMin] / double($micron)}]] [format %.3f [expr {[$box yMin] / double($micron)}]] \
        [dict get $def_orients [$inst getOrient]] [spare_use $inst $group]]
    dict incr groups $group
    dict incr uses [lindex $rows end end]
}
if {![llength $rows]} {
    error "spare_map: no spare cells in $db_file"
}

set map [open $map_file w]
puts $map "# $top spare cells of $db_file (sha256 $db_sha), read by scripts/spare_map.tcl,\
    lower left corners in um, orientations as in DEF, use free, used or tie"
puts $map [join {instance cell group x_um y_um orient use} \t]
foreach row [lsort -dictionary -index 0 $rows] {
    puts $map [join $row \t]
}
close $map
puts "spare_map: [llength $rows] cells in [dict size $groups] groups ([join [lmap {use count} $uses { list $count $use }] {, }]),\
    [file tail $map_file]"
