source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/macros.tcl
source $::env(FLOW_COMMON)/pins.tcl
source $::env(FLOW_COMMON)/top_design.tcl
source flow/top/corners.tcl
source flow/top/balance.tcl

open_top_built_stage

# fill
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
# the kit has one set of extraction rules, so one file serves both corners
set spef $::env(STAGE_FINAL).spef
extract_parasitics -ext_model_file $::env(KIT_PLATFORM)/rcx_patterns.rules
write_spef $spef
read_spef $spef
write_clock_balance [stage_report final_balance.tsv]
report_clock_skew -setup > [stage_report final_skew.rpt]
report_clock_skew -hold >> [stage_report final_skew.rpt]
report_clock_latency > [stage_report final_latency.rpt]
report_clock_latency -include_internal_latency >> [stage_report final_latency.rpt]
report_top_timing final
report_design_area
