source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/top_design.tcl
source flow/top/eco_route.tcl

# setup repair on the routed top, timed as the sign-off times it
# The sign-off times one corner a session, and there the port budgets count from a reference register picked at
# that corner alone. The stages before time SS and FF together and can pick another reference, so a fabric
# input into u_slice0 met there and missed by 4.4 ps at sign-off (run rel1). Here SS is loaded alone with the
# functional constraints of the sign-off, on this layout's own extraction.
read_kit_libs
read_liberty $::env(TOP_SLICE_LIB)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/top_func.sdc
set_propagated_clock [all_clocks]
set_kit_rules
set_routing_layers -signal $::env(KIT_SIGNAL_LAYERS) -clock M6-M7
source $::env(TOP_LAYOUT_SETTINGS)

set spef [stage_report eco_before.spef]
extract_parasitics -ext_model_file $::env(KIT_PLATFORM)/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    > [stage_report eco_before_setup_ss.rpt]
report_worst_slack -max

set names_before [eco_cells_before]
global_route -start_incremental
repair_timing -setup -setup_margin 10
eco_route $names_before eco

save_stage
