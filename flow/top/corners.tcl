# from the clock tree on, SS and FF are loaded together, each with the slice's view of that corner, so that
# hold is repaired at both. Each corner is a scene with a mode of its own, since the flow constraints give
# back at each slice pin the gap that the derate opens at that corner between a reference register's early
# and late clock arrival (constraints of the top's flow); with one mode for both, the hold share that fits FF
# left SS 25 ps short and padded every spine output for SS (run h1)
set top_corners {ss ff}

proc read_top_corner_libs {} {
    set ::top_corner_libs [dict create \
        ss [concat $::env(KIT_SLOW_LIBS) [list $::env(TOP_SLICE_LIB)]] \
        ff [concat $::env(KIT_FAST_LIBS) [list $::env(TOP_SLICE_FAST_LIB)]]]
    # each library once, SS first: where two libraries hold a cell, its pins come from the first one read, and
    # the tree builder then sizes the tree from the slow corner, as it does with corners alone (run h1)
    set read {}
    foreach corner $::top_corners {
        foreach lib [dict get $::top_corner_libs $corner] {
            if {$lib ni $read} {
                read_liberty $lib
                lappend read $lib
            }
        }
    }
}

# runs a body of constraint commands in the mode of each corner
proc in_each_corner {body} {
    foreach corner $::top_corners {
        set_mode $corner
        uplevel 1 $body
    }
}

# the stage constraints in each corner's mode; the first reading makes the scenes
proc read_top_corner_sdc {} {
    foreach corner $::top_corners {
        set ::flow_corner $corner
        read_sdc -mode $corner $::env(STAGE_SDC)
    }
    unset ::flow_corner
    if {![info exists ::top_scenes_made]} {
        foreach corner $::top_corners {
            define_scene $corner -mode $corner -liberty [dict get $::top_corner_libs $corner]
        }
        set ::top_scenes_made 1
    }
    in_each_corner {
        # both sign-off modes hold scan_en by case analysis, so no path from it is timed there; the stage
        # constraints leave it free for the shift paths, and its paths into the ring domain would otherwise be
        # repaired against the crossing's bound
        set_false_path -from [get_ports scan_en]
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
}

proc open_top_corner_stage {} {
    read_top_corner_libs
    read_db $::env(STAGE_IN)
    read_top_corner_sdc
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
