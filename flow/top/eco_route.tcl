# the routing half of an ECO round on the routed top, which the setup round and the hold round share

# the master of each cell before the round, by name
proc eco_cells_before {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] [$inst getMaster]
    }
    return $names
}

# after the round's repair: only new and resized cells move in legalization, so that the wires of the others
# stay valid; then the wires of every net that a new, resized or moved cell touches go, and the router draws them
# again. The round's reports are named after it
proc eco_route {names_before round} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $names_before $name] || [dict get $names_before $name] ne [$inst getMaster]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $names_before $name] && [dict get $names_before $name] eq [$inst getMaster]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "$round: [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file [stage_report congestion_$round.rpt]
    detailed_route -output_drc [stage_report ${round}_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    check_antennas -report_file [stage_report ${round}_antenna.rpt]
}
