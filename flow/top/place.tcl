source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/top_design.tcl

open_top_stage
estimate_parasitics -placement

# port buffers, ties and electrical repair
# every port that switches gets a buffer of its own beside its pin
buffer_ports -inputs -outputs
repair_tie_fanout
repair_design

# legal placement, then setup repair against ideal clocks
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [stage_report grid_$net.rpt]
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
save_stage
write_verilog $::env(STAGE_OUT).v
