# Layout picture of a stage's DEF, for the documents

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, without the supply grid that would cover them
# Cells vanish below about 0.16 um a pixel, so the picture is 1400 pixels wide.
save_image -width 1400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    [file normalize $::env(PICTURE_PNG)]
if {![file exists $::env(PICTURE_PNG)]} {
    error "picture: no image written"
}
