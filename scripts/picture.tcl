# layout picture of a placed or routed level: openroad -exit scripts/picture.tcl, with the DEF, the LEFs and the
# picture's path in PICTURE_DEF, PICTURE_LEFS and PICTURE_PNG

foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

set width [expr {[info exists env(PICTURE_WIDTH)] ? $env(PICTURE_WIDTH) : 600}]
save_image -width $width $env(PICTURE_PNG)
