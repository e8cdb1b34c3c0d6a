# the top's stages: the kit's views with the slice's abstract, and geometry in um

proc read_top_libs {} {
    read_kit_libs
    read_liberty $::env(TOP_SLICE_LIB)
}

proc read_top_views {} {
    read_kit_lefs
    read_lef -library $::env(TOP_SLICE_LEF)
    read_top_libs
}

proc open_top_stage {} {
    read_top_libs
    read_db $::env(STAGE_IN)
    read_sdc $::env(STAGE_SDC)
    set_kit_rules
}

proc to_dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# lower left and upper right of a box, in um
proc box_um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { to_um $value }
}

proc centre_um {box} {
    list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the notch is the design's one hard placement blockage
proc notch_box {} {
    set hard [lmap blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} continue
        set blockage
    }]
    if {[llength $hard] != 1} {
        error "expected one hard placement blockage for the notch, found [llength $hard]"
    }
    box_um [[lindex $hard 0] getBBox]
}

# the edge that a pin stands on: one of the die's four, or one of the notch's two inner edges
proc pin_edge {x y notch_x notch_y} {
    set die [[ord::get_db_block] getDieArea]
    set near 0.5
    if {$x <= [to_um [$die xMin]] + $near} { return west }
    if {$x >= [to_um [$die xMax]] - $near} { return east }
    if {$y >= [to_um [$die yMax]] - $near} { return north }
    if {$y <= [to_um [$die yMin]] + $near} { return south }
    if {abs($x - $notch_x) <= $near && $y <= $notch_y} { return notch_west }
    if {abs($y - $notch_y) <= $near && $x >= $notch_x} { return notch_north }
    return inside
}

proc write_top_pin_plan {file notch_x notch_y} {
    set out [open $file w]
    puts $out "port\tdirection\tedge\tlayer\tx_um\ty_um"
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lassign [centre_um $box] x y
                puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
                    [pin_edge $x $y $notch_x $notch_y] [[$box getTechLayer] getName] $x $y]
            }
        }
    }
    close $out
}
