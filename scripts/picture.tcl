foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# VIEW
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M4 M5 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE)
