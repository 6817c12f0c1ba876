# Floorplan picture of a stage's DEF: macros, cells, pins and the M8 and M9 straps, without wires

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set work_dir [file normalize $::env(PICTURE_WORK)]
set picture [file normalize $::env(PICTURE_PNG)]
file mkdir $work_dir
file delete {*}[glob -nocomplain $work_dir/*.png] $picture

# Die with an even margin, so that its centre is the picture's centre
set die [[ord::get_db_block] getDieArea]
set margin 12.0
set area [list -$margin -$margin [expr {[$die xMax] / 1000.0 + $margin}] [expr {[$die yMax] / 1000.0 + $margin}]]
set width 1400

# Display options can carry over from one save_image to the next, so every
# call gives all the options that it depends on.
proc save_view {file options} {
    global area width
    set arguments {}
    foreach {option value} $options {
        lappend arguments -display_option [list $option $value]
    }
    save_image -area $area -width $width {*}$arguments $file
}

# Floorplan
# A pin is drawn only while its net is, so the signal nets stay on and lose
# their segments and vias instead.
save_view $work_dir/floorplan.png {
    {Shape Types/Routing/Segments} false
    {Shape Types/Routing/Vias} false
    Nets/Power false
    Nets/Ground false
    {Instances/Physical/Fill cell} false
    Instances/Physical/Welltap false
    Misc/Instances/Names false
}

# Straps of one supply on one layer
# Each is drawn with every other layer hidden, and once more with neither
# supply, so that the difference holds the straps alone.
set top_only {{Instances/Physical/Fill cell} false Misc/Instances/Names false}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend top_only Layers/$layer false
}
save_view $work_dir/bare.png [concat $top_only {Layers/M8 true Layers/M9 true Nets/Power false Nets/Ground false}]
foreach layer {M8 M9} other {M9 M8} {
    save_view $work_dir/${layer}_VDD.png [concat $top_only Layers/$layer true Layers/$other false {Nets/Power true Nets/Ground false}]
    save_view $work_dir/${layer}_VSS.png [concat $top_only Layers/$layer true Layers/$other false {Nets/Power false Nets/Ground true}]
}

# Masks of the straps
# Both layers over the whole block would hide it, so M9 is kept over the west
# half and M8 over the east half. A mask without straps means that a display
# option has changed its name.
set blank_east {rectangle %[fx:w/2],0 %[fx:w],%[fx:h]}
set blank_west {rectangle 0,0 %[fx:w/2],%[fx:h]}
foreach {layer blank} [list M9 $blank_east M8 $blank_west] {
    foreach net {VDD VSS} {
        set mask $work_dir/${layer}_${net}_mask.png
        exec magick $work_dir/${layer}_$net.png $work_dir/bare.png -alpha off -compose difference -composite \
            -colorspace gray -threshold 1% -fill black -draw $blank $mask
        set cover [exec magick $mask -format %\[fx:mean\] info:]
        if {$cover < 0.05} {
            error "floorplan picture: the $layer straps of $net cover [format %.3f $cover] of the picture"
        }
    }
}

# Straps over the floorplan, VDD in red and VSS in blue
file copy $work_dir/floorplan.png $picture
foreach {net colour} {VDD #ff3030 VSS #3080ff} {
    foreach layer {M9 M8} {
        exec magick $picture \
            ( +clone -fill $colour -colorize 100 \
              ( $work_dir/${layer}_${net}_mask.png -evaluate multiply 0.35 ) -alpha off -compose copy_opacity -composite ) \
            -compose over -composite $picture
    }
}
exec magick $picture -background black -gravity south -splice 0x64 -fill white -font DejaVu-Sans -pointsize 40 \
    -annotate +0+12 "M9 straps west, M8 straps east: VDD red, VSS blue" $picture
