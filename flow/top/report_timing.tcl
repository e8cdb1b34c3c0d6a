source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/timing.tcl
source $::env(FLOW_COMMON)/top_design.tcl

# one sign-off mode on the placed top, at the slow corner with ideal clocks
set mode $::env(STAGE_MODE)
open_top_stage
estimate_parasitics -placement

set summary [stage_report timing_$mode.tsv]
write_timing_summary $mode $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > [stage_report timing_${mode}_setup.rpt]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 > [stage_report timing_${mode}_hold.rpt]
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end \
    > [stage_report timing_${mode}_endpoints.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report electrical_$mode.rpt]
puts [read [set channel [open $summary]]][close $channel]
