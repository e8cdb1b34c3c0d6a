source $::env(FLOW_COMMON)/kit.tcl

open_stage
estimate_parasitics -placement

# port buffers, ties and electrical repair
# each tied pin, most of them the memories' write masks, gets a tie cell beside it rather than a buffer tree
buffer_ports -inputs -outputs
repair_tie_fanout
repair_design

# setup repair against ideal clocks, with a little margin for the clock tree's skew
repair_timing -setup -setup_margin 10 -repair_tns 100

# legal placement
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [stage_report grid_$net.rpt]
}

estimate_parasitics -placement
report_design_area
save_stage
write_verilog $::env(STAGE_OUT).v
