source $::env(FLOW_COMMON)/kit.tcl

# the top's own views, one corner a session, each with the slice's view of that corner: with several corners
# loaded, every view takes the slow corner's clock-to-output
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_PLATFORM)/setRC.tcl
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name mel_top_$::env(VIEW_CORNER) -cell_name mel_top $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
