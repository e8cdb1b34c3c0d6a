source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/top_design.tcl
source flow/top/eco_route.tcl

# hold repair on the routed top at FF, timed as the sign-off times it
# The stages before time each slice input pin by its port budget, and the output delay that carries the budget
# replaces the slice view's own checks at that pin, so hold into a slice is repaired against the budget alone.
# Where the view asks more, as at the scan inputs, whose paths inside the slice are the shortest, the sign-off
# read 4.9 ps on three scan inputs of u_slice3 where the budget check had 11.3 ps (run h2). Here FF is loaded
# alone with the functional constraints of the sign-off, which time every slice pin by the view, on this
# layout's own extraction; the constraints come after the wires, so that the budgets' reference register is
# the one nearest the mean on them, as at sign-off.
foreach lib $::env(KIT_FAST_LIBS) {
    read_liberty $lib
}
read_liberty $::env(TOP_SLICE_FAST_LIB)
read_db $::env(STAGE_IN)
set_kit_rules
set_routing_layers -signal $::env(KIT_SIGNAL_LAYERS) -clock M6-M7
source $::env(TOP_LAYOUT_SETTINGS)
source $::env(TOP_ECO_SETTINGS)

set spef [stage_report eco_hold_before.spef]
extract_parasitics -ext_model_file $::env(KIT_PLATFORM)/rcx_patterns.rules
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/top_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# the sign-off's extraction puts the clock at u_slice3's pin 5.1 ps later at FF than this extraction does, and the
# view then asks 1.3 ps more hold at that pin's slew (run h2), so the checks that a slice pin captures keep 6 ps
# more hold uncertainty than the clock's
set hold_uncertainty 8
set slice_pin_gap 6
set slice_clock_pins [get_pins [lmap slice [get_cells -filter "ref_name == mel_slice" *] {
    string cat [get_full_name $slice] /clk
}]]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $slice_pin_gap}] $slice_clock_pins
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 > [stage_report eco_hold_before_ff.rpt]
report_worst_slack -min

# 8 ps of hold in hand, as the route stage keeps, at the ends that miss it alone
set names_before [eco_cells_before]
global_route -start_incremental
repair_hold_misses 8
eco_route $names_before eco_hold

save_stage
