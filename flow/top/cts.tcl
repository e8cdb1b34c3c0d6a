source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/macros.tcl
source $::env(FLOW_COMMON)/pins.tcl
source $::env(FLOW_COMMON)/top_design.tcl
source flow/top/corners.tcl
source flow/top/balance.tcl
source flow/top/hold.tcl

open_top_corner_stage
estimate_parasitics -placement

# tree
# the slices' clock pins are sinks with the insertion delay of their views, so the tree brings the top's
# registers near the slices' registers; the buffers are those of the slice's tree, so that both levels scale
# alike between corners
# leaves of up to 32 registers within 40 um: with the default clusters, two leaves of 57 registers behind the
# arbiter's clock gate reached 64 ps of slew at TT
in_each_corner {
    set_max_transition 55 -clock_path [all_clocks]
}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -balance_levels \
    -sink_clustering_size 32 -sink_clustering_max_diameter 40

# port budgets from the built tree
set ::clock_tree_built 1
read_top_corner_sdc
estimate_parasitics -placement
write_clock_balance [stage_report cts_balance_tree.tsv]

# slices on the registers' latency
balance_slices

report_clock_skew -setup > [stage_report cts_skew.rpt]
report_clock_skew -hold >> [stage_report cts_skew.rpt]
report_clock_skew -setup -include_internal_latency >> [stage_report cts_skew.rpt]
report_clock_latency > [stage_report cts_latency.rpt]
report_clock_latency -include_internal_latency >> [stage_report cts_latency.rpt]
write_clock_balance [stage_report cts_balance.tsv]
report_top_timing cts_before_repair

# repair behind the tree
# setup repair also resizes the tree a little, so the slices' buffers are sized again ahead of hold repair
repair_design
repair_timing -setup -setup_margin 15
size_slices
estimate_parasitics -placement
# the pads aim 4 ps past the route stage's hold margin of 8 ps: aimed at 6 ps, they left 621 slice outputs for
# that stage's repair to put a second cell behind (run h1)
pad_slice_outputs 12
# hold repair leaves the transmit outputs' nets alone, since each has its one delay cell: by default it pads
# ends that meet the margin narrowly as well, and so put plain buffers behind hundreds of padded outputs (run h1)
set transmit_nets [transmit_hold_nets]
set_dont_touch $transmit_nets
repair_timing -hold -hold_margin 6
unset_dont_touch $transmit_nets

# legal placement
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_clock_skew -setup >> [stage_report cts_skew.rpt]
report_top_timing cts
report_design_area
save_stage
