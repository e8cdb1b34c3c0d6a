source $::env(FLOW_COMMON)/kit.tcl
source [file join [file dirname [info script]] corners.tcl]

open_built_stage

# fill
# filler cells alone: decaps carry M1 that can come too near the routed M1 wires
filler_placement $::env(KIT_FILL_CELLS)
global_connect
check_placement -verbose
check_supply_pins

# final database, before extraction, which would drop the router's patches
save_stage
write_db $::env(STAGE_FINAL).odb
write_def $::env(STAGE_FINAL).def
write_verilog -remove_cells $::env(KIT_FILL_CELLS) $::env(STAGE_FINAL).v

# timing on extracted wires
set spef $::env(STAGE_FINAL).spef
extract_parasitics -ext_model_file $::env(KIT_PLATFORM)/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_clock_skew -setup > [stage_report final_skew.rpt]
report_clock_skew -hold >> [stage_report final_skew.rpt]
report_clock_latency > [stage_report final_latency.rpt]
report_corner_timing final
report_design_area
