# layout picture of a placed or routed level: openroad -exit scripts/picture.tcl, with the DEF, the LEFs and the
# picture's path in PICTURE_DEF, PICTURE_LEFS and PICTURE_PNG

foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# the supply mesh would hide everything under it
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Physical" visible false

set width [expr {[info exists env(PICTURE_WIDTH)] ? $env(PICTURE_WIDTH) : 600}]
save_image -width $width $env(PICTURE_PNG)
