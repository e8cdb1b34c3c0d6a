proc block_instances {master_pattern {name_pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]] && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# the edge of an unturned master (R0) that holds its signal pins
proc signal_pin_edge {master} {
    set xs {}
    set ys {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set box [$mterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set low_x [tcl::mathfunc::min {*}$xs]
    set high_x [tcl::mathfunc::max {*}$xs]
    set low_y [tcl::mathfunc::min {*}$ys]
    set high_y [tcl::mathfunc::max {*}$ys]
    if {$high_x <= $width / 4} { return west }
    if {$low_x >= 3 * $width / 4} { return east }
    if {$high_y <= $height / 4} { return south }
    if {$low_y >= 3 * $height / 4} { return north }
    error "[$master getName] has signal pins on more than one edge"
}

# the orientation, without a turn, that puts the signal pins on the wanted edge
proc orientation_for_pins {master edge} {
    set natural [signal_pin_edge $master]
    if {$natural eq $edge} {
        return R0
    }
    set opposite [dict create west east east west south north north south]
    if {[dict get $opposite $natural] ne $edge} {
        error "[$master getName] cannot face its pins $edge without a turn"
    }
    expr {$natural in {west east} ? "MY" : "MX"}
}
