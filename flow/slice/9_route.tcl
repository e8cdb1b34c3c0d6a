source $::env(FLOW_COMMON)/kit.tcl
source [file join [file dirname [info script]] corners.tcl]

open_built_stage

# global route
# M1 keeps most of its few free tracks for pin access and M2 shares its tracks with the rails; with these
# cuts the global route ends without overflow
set_global_routing_layer_adjustment M1 0.6
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.15
global_route -congestion_report_file [stage_report congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corner_timing global_route_before_repair

# repair on global routes
# extracted wires read up to 20 ps slower than the global-route estimate on the fabric input paths, so both
# repairs keep 20 ps of setup in hand, and hold repair never spends it
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10 -setup_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file [stage_report congestion_repaired.rpt]
estimate_parasitics -global_routing
report_corner_timing global_route

# antennas
if {[check_antennas -report_file [stage_report antenna_global.rpt]] > 0} {
    repair_antennas -jumper_only
}

# detailed route
detailed_route -output_drc [stage_report route_drc.rpt] -bottom_routing_layer M1 -top_routing_layer M5 -verbose 1
check_antennas -report_file [stage_report antenna.rpt]

save_stage
