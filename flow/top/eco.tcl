source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/top_design.tcl

# setup repair on the routed top, timed as the sign-off times it
# The sign-off times one corner a session, and there the port budgets count from a reference register picked at
# that corner alone. The stages before time SS and FF together and can pick another reference, so a fabric
# input into u_slice0 met there and missed by 4.4 ps at sign-off (run rel1). Here SS is loaded alone with the
# functional constraints of the sign-off, on this layout's own extraction.
read_kit_libs
read_liberty $::env(TOP_SLICE_LIB)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/top_func.sdc
set_propagated_clock [all_clocks]
set_kit_rules
set_routing_layers -signal $::env(KIT_SIGNAL_LAYERS) -clock M6-M7
source $::env(TOP_LAYOUT_SETTINGS)

set spef [stage_report eco_before.spef]
extract_parasitics -ext_model_file $::env(KIT_PLATFORM)/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    > [stage_report eco_before_setup_ss.rpt]
report_worst_slack -max

set names_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set names_before [$inst getName] [$inst getMaster]
}
global_route -start_incremental
repair_timing -setup -setup_margin 10

# only new and resized cells move in legalization, so that the wires of the others stay valid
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

# wires of every net that a new, resized or moved cell touches go, so that the router draws them again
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
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file [stage_report congestion_eco.rpt]
detailed_route -output_drc [stage_report eco_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file [stage_report eco_antenna.rpt]

save_stage
