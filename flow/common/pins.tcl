proc to_um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# the bits of the ports that match, highest index first
proc port_bits {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set index -1
            regexp {\[(\d+)\]$} $name -> index
            lappend found [list $index $name]
        }
    }
    if {![llength $found]} {
        error "no port matches $pattern"
    }
    lmap entry [lsort -integer -decreasing -index 0 $found] { lindex $entry 1 }
}

proc layer_tracks_y {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lmap y [[$block findTrackGrid $layer] getGridY] { to_um $y }
}

# spreads the pins evenly from top to bottom over a stretch of a west or east edge,
# each on the nearest free track of a horizontal layer
proc place_edge_pins {names edge top bottom layer length} {
    global used_tracks
    if {![info exists used_tracks]} {
        set used_tracks {}
    }
    set tracks [layer_tracks_y $layer]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {$edge eq "west" ? [to_um [$die xMin]] + $length / 2 : [to_um [$die xMax]] - $length / 2}]
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set count [llength $names]
    set step [expr {$count > 1 ? ($top - $bottom) / ($count - 1) : 0}]
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set last [expr {[llength $tracks] - 1}]
    set index 0
    foreach name $names {
        set wanted [expr {$count > 1 ? $top - $index * $step : ($top + $bottom) / 2}]
        set near [expr {max(0, min($last, round(($wanted - $first) / $pitch)))}]
        set best {}
        for {set reach 0} {$best eq {} && $reach <= $last} {incr reach} {
            foreach candidate [list [expr {$near - $reach}] [expr {$near + $reach}]] {
                if {$candidate >= 0 && $candidate <= $last && ![dict exists $used_tracks $edge,$candidate]} {
                    set best $candidate
                    break
                }
            }
        }
        dict set used_tracks $edge,$best $name
        place_pin -pin_name $name -layer $layer -location [list $x [lindex $tracks $best]] -pin_size [list $length [to_um $width]]
        incr index
    }
}

# the die edge nearest a point
proc nearest_edge {die x y} {
    set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    lindex [lsort -stride 2 -index 1 -integer $distances] 0
}

proc write_pin_plan {file} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend rows [list [nearest_edge $die $x $y] [to_um $y] [to_um $x] [$bterm getName] \
                    [[$box getTechLayer] getName] [string tolower [$bterm getIoType]]]
            }
        }
    }
    set out [open $file w]
    puts $out "port\tdirection\tedge\tlayer\tx_um\ty_um"
    foreach row [lsort -index 0 [lsort -real -decreasing -index 1 $rows]] {
        lassign $row edge y x name layer direction
        puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name $direction $edge $layer $x $y]
    }
    close $out
}
