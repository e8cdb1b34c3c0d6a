source $::env(FLOW_COMMON)/kit.tcl

# provisional views of the slice, taken from its latest checkpoint until its own abstract exists
# one corner a session: with several loaded, every view gets the slow corner's clock-to-output, which
# hides hold at the top
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_sdc $::env(STAGE_SDC)
source $::env(KIT_PLATFORM)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name mel_slice_$::env(VIEW_CORNER) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
