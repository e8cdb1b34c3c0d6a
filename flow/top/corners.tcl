# from the clock tree on, SS and FF are loaded together, each with the slice's view of that corner, so that
# hold is repaired at both
proc read_top_corner_libs {} {
    define_corners ss ff
    foreach lib [concat $::env(KIT_SLOW_LIBS) [list $::env(TOP_SLICE_LIB)]] {
        read_liberty -corner ss $lib
    }
    foreach lib [concat $::env(KIT_FAST_LIBS) [list $::env(TOP_SLICE_FAST_LIB)]] {
        read_liberty -corner ff $lib
    }
}

proc open_top_corner_stage {} {
    read_top_corner_libs
    read_db $::env(STAGE_IN)
    read_sdc $::env(STAGE_SDC)
    # both sign-off modes hold scan_en by case analysis, so no path from it is timed there; the stage
    # constraints leave it free for the shift paths, and its paths into the ring domain would otherwise be
    # repaired against the crossing's bound
    set_false_path -from [get_ports scan_en]
    set_kit_rules
    # clock trunks on M6 and M7, the layers of least resistance below the grid, from the tree on, so that the
    # tree is priced as it is routed
    set_routing_layers -signal $::env(KIT_SIGNAL_LAYERS) -clock M6-M7
    source $::env(TOP_LAYOUT_SETTINGS)
}

# behind the tree, port budgets count from the mean clock arrival
proc open_top_built_stage {} {
    set ::clock_tree_built 1
    open_top_corner_stage
    set_propagated_clock [all_clocks]
}

proc report_top_timing {name} {
    foreach corner {ss ff} {
        report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
            -fields {slew cap fanout} > [stage_report ${name}_setup_$corner.rpt]
        report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
            > [stage_report ${name}_hold_$corner.rpt]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report ${name}_electrical.rpt]
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}
