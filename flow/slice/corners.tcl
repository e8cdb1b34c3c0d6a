# from the clock tree on, SS and FF are loaded together so that hold is repaired at both corners; the way
# memories have only a typical view, which serves both
proc read_corner_libs {} {
    define_corners ss ff
    foreach lib $::env(KIT_SLOW_LIBS) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(KIT_FAST_LIBS) {
        read_liberty -corner ff $lib
    }
}

proc open_corner_stage {} {
    read_corner_libs
    read_db $::env(STAGE_IN)
    read_sdc $::env(STAGE_SDC)
    # both sign-off modes hold scan_en by case analysis, so no path from it is timed there; the stage
    # constraints leave it free for the shift paths and would otherwise repair it against the clock period
    set_false_path -from [get_ports scan_en]
    set_kit_rules
}

# behind the tree, port budgets count from the mean clock arrival
proc open_built_stage {} {
    set ::clock_tree_built 1
    open_corner_stage
    set_propagated_clock [all_clocks]
}

proc report_corner_timing {name} {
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
