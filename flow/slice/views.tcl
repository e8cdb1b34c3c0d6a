source $::env(FLOW_COMMON)/kit.tcl

# one corner a session: with several corners loaded, every view takes the slow corner's clock-to-output
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_PLATFORM)/setRC.tcl

set spef [file rootname $::env(VIEW_LIB)].spef
extract_parasitics -ext_model_file $::env(KIT_PLATFORM)/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef

write_timing_model -library_name mel_slice_$::env(VIEW_CORNER) -cell_name mel_slice $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
