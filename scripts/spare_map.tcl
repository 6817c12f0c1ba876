# Spare cell map of the finished layout: every spare and tie cell with its
# group, lower left corner and orientation, read from the database

set db_file $::env(SPARE_DB)
set map_file $::env(SPARE_MAP)
set top $::env(SPARE_TOP)

read_db $db_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set db_sha [lindex [exec sha256sum $db_file] 0]

# Orientations by their DEF names
set def_orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

set rows {}
set groups [dict create]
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
        [dict get $def_orients [$inst getOrient]]]
    dict incr groups $group
}
if {![llength $rows]} {
    error "spare_map: no spare cells in $db_file"
}

set map [open $map_file w]
puts $map "# $top spare cells of $db_file (sha256 $db_sha), read by scripts/spare_map.tcl,\
    lower left corners in um and orientations as in DEF"
puts $map [join {instance cell group x_um y_um orient} \t]
foreach row [lsort -dictionary -index 0 $rows] {
    puts $map [join $row \t]
}
close $map
puts "spare_map: [llength $rows] cells in [dict size $groups] groups, [file tail $map_file]"
