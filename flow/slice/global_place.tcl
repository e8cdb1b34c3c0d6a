source $::env(FLOW_COMMON)/kit.tcl

open_stage

# timing-driven global placement against ideal clocks
global_placement -timing_driven -density 0.62
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage
