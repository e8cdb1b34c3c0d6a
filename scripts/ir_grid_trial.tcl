source flow/common/pins.tcl
source flow/common/top_design.tcl
source flow/top/settings.tcl
source flow/top/power_grid.tcl

# a grid variant on the routed top, for the drop analysis alone: the signal wiring is left as routed, so the
# variant's shorts and spacing are not judged here
foreach {name value} $::env(TRIAL_SETTINGS) {
    set $name $value
}
read_db $::env(TRIAL_DB)
pdngen -ripup
define_top_grid
pdngen -failed_via_report $::env(TRIAL_OUT)/failed_vias.rpt
trim_slice_risers
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(TRIAL_OUT)/grid_$net.rpt
}
place_bumps $::env(TRIAL_OUT)/bumps.tsv $::env(TRIAL_OUT)/power_sources.toml
write_def $::env(TRIAL_OUT)/final.def
