source $::env(FLOW_COMMON)/kit.tcl
source [file join [file dirname [info script]] corners.tcl]

open_built_stage

# extracted wires
# the routed slice is timed on its own extraction, since global-route estimates put the clock leaves about
# 8 ps apart from where the extraction puts them, which the scan paths between neighbours feel at FF
set spef [stage_report eco_before.spef]
extract_parasitics -ext_model_file $::env(KIT_PLATFORM)/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_corner_timing eco_before

# hold and setup repair on the routed database
# the final check keeps 8 ps of hold in hand at FF, the margin that flat timing takes from a slice's hold
set changed_before [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
global_route -start_incremental
repair_timing -hold -hold_margin 8 -setup_margin 10
repair_timing -setup -setup_margin 5
detailed_placement
check_placement -verbose

# wires of every net that a new or moved cell touches go, so that the router draws them again
set before [dict create]
foreach name $changed_before {
    dict set before $name 1
}
set touched 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $before]}] cells added, $touched old wires removed"
global_route -end_incremental -congestion_report_file [stage_report congestion_eco.rpt]
detailed_route -output_drc [stage_report eco_drc.rpt] -bottom_routing_layer M1 -top_routing_layer M5 -verbose 1
check_antennas -report_file [stage_report eco_antenna.rpt]

save_stage
