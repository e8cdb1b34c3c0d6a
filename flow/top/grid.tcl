source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/pins.tcl
source $::env(FLOW_COMMON)/top_design.tcl
source flow/top/settings.tcl
source flow/top/power_grid.tcl

open_top_stage
define_top_grid
pdngen -failed_via_report [stage_report grid_failed_vias.rpt]
trim_slice_risers
global_connect
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [stage_report grid_$net.rpt]
}

place_bumps [stage_report bumps.tsv] [stage_report power_sources.toml]
save_stage
