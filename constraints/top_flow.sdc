# times in ps
# the top's layout stages read this file: the sign-off constraints, and the slice's port budgets at the pins of
# its four placements
source [file join [file dirname [info script]] top.sdc]

# slice port budgets
# the slice's views leave 150 to 200 ps of a cycle inside it, while its budgets give it 491 ps at the spine
# (941 less 30 of uncertainty and 450 for the top), so the top's repair timed against the views alone left the
# spine with slow repeaters. Every slice pin is timed here as a port of the top as well, with the slice's share
# of the cycle as its external delay, so that the top meets the budgets at every placement.
set slice_spine_budget 450
set slice_outer_budget 560

# behind the tree the budgets count from the reference register's late arrival for setup and its early arrival
# for hold, while a check with a reference pin launches late and captures early; under the 5% derate the two
# arrivals stand about 60 ps apart at SS and 39 ps at FF on the routed top, which is given back here. The
# setup share gets the whole SS gap. The hold share gets a little short of the gap of the corner that the
# layout stages time in this reading (flow_corner, ss or ff), and of the FF gap where no corner is named
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set derate_gap_late 60
    if {[info exists ::flow_corner] && $::flow_corner eq "ss"} {
        set derate_gap_early 55
    } else {
        set derate_gap_early 35
    }
} else {
    set derate_gap_late 0
    set derate_gap_early 0
}

foreach slice [get_cells -quiet {u_slice0 u_slice1 u_slice2 u_slice3}] {
    set name [get_full_name $slice]
    set spine_inputs [get_pins [lmap port {rst_n sp_tx_credit sp_rx_* sp_cfg_valid sp_cfg_write sp_cfg_addr* sp_cfg_wdata*} {
        string cat $name/ $port
    }]]
    set spine_outputs [get_pins [lmap port {sp_tx_valid sp_tx_kind* sp_tx_slots* sp_cfg_ack sp_cfg_rdata*} {
        string cat $name/ $port
    }]]
    set outer_inputs [get_pins [lmap port {fab_req_valid fab_req_hdr* fab_rsp_valid fab_rsp_hdr* scan_in*} {
        string cat $name/ $port
    }]]
    set outer_outputs [get_pins [lmap port {fab_req_ready fab_rsp_ready fab_rx_* scan_out*} {
        string cat $name/ $port
    }]]

    # a slice input is a top output, due the slice's share of the cycle before the next edge
    foreach {pins budget} [list $spine_inputs $slice_spine_budget $outer_inputs $slice_outer_budget] {
        set_output_delay {*}$core_outside -max [expr {$period_ps - 30 - $budget - $derate_gap_late}] $pins
        set_output_delay {*}$core_outside -min [expr {8 + $derate_gap_early}] $pins
    }

    # a slice output is a top input, arriving the slice's share of the cycle after the edge
    foreach {pins budget} [list $spine_outputs $slice_spine_budget $outer_outputs $slice_outer_budget] {
        set_input_delay {*}$core_outside -max [expr {$period_ps - 30 - $budget - $derate_gap_late}] $pins
        set_input_delay {*}$core_outside -min [expr {8 + $derate_gap_early}] $pins
    }
}
