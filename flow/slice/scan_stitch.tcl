source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/scan.tcl

open_stage

set chains [scan_chains_by_location [scan_flops] 8]
set index 0
foreach chain $chains {
    scan_connect_chain $chain "scan_in\[$index\]" "scan_out\[$index\]"
    incr index
}
write_scan_report $chains {scan_in[%d]} {scan_out[%d]} [stage_report scan_chains.tsv]

# checks through global placement
estimate_parasitics -placement
check_setup -verbose > [stage_report check_setup.rpt]
if {[file size [stage_report check_setup.rpt]]} {
    error "the constraints leave gaps: see [stage_report check_setup.rpt]"
}
global_connect
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [stage_report grid_$net.rpt]
}

save_stage
write_verilog $::env(STAGE_OUT).v
