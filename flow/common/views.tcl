source $::env(FLOW_COMMON)/kit.tcl

# one corner a session: with several corners loaded, every view takes the slow corner's clock-to-output, which
# hides hold at the level above
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_PLATFORM)/setRC.tcl

# parasitics from the level's final extraction, or extracted here
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    set spef [file rootname $::env(VIEW_LIB)].spef
    extract_parasitics -ext_model_file $::env(KIT_PLATFORM)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
}

write_timing_model -library_name $::env(VIEW_CELL)_$::env(VIEW_CORNER) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
