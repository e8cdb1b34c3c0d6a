# times in ps, capacitances in fF
# the sign-off modes set the periods and scan_enable before they source this file

if {![info exists period_ps]} {
    set period_ps 941
}
if {![info exists ring_period_ps]} {
    set ring_period_ps 4000
}

# core clock
create_clock -name clk -period $period_ps [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period $ring_period_ps [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

if {[info exists scan_enable]} {
    # the mode fixes scan_en, so that the scan multiplexers and the clock gates' test enables take one side only
    set_case_analysis $scan_enable [get_ports scan_en]
}

# drivers and loads, the clock ports' too
# timing views are written with port_drivers 0, so that the clock pin's driver stays out of their arcs
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
# the shift mode times every port, the scan ports too, at 30% of its period; the flow and the functional
# mode give the scan ports the data-link ports' budget, and there the scan paths themselves are cut by
# scan_en's case analysis but for the last flop of each chain
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
if {[info exists scan_enable] && $scan_enable} {
    set test_budget [expr {0.3 * $period_ps}]
    set link_budget $test_budget
    set fabric_budget $test_budget
    set ring_budget $test_budget
} else {
    set test_budget 330
    set link_budget 330
    set fabric_budget 470
    set ring_budget 1800
}

# data-link ports
set link_inputs [get_ports {dl_tx_ready dl_rx_valid dl_rx_hdr dl_rx_last dl_rx_data* dl_rx_verdict_valid dl_rx_verdict_good}]
set link_outputs [get_ports {dl_tx_valid dl_tx_data* dl_rx_enable}]
set_input_delay {*}$core_outside -max $link_budget $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max $link_budget $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# fabric ports of the four slices
set fabric_inputs [get_ports {fab?_req_valid fab?_req_hdr* fab?_rsp_valid fab?_rsp_hdr*}]
set fabric_outputs [get_ports {fab?_req_ready fab?_rsp_ready fab?_rx_*}]
set_input_delay {*}$core_outside -max $fabric_budget $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

# configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# test ports
# chains 0 to 34 shift on clk and chain 35, the ring domain's, on ring_clk
set core_scan_in_names {}
set core_scan_out_names {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in_names "scan_in\[$chain\]"
    lappend core_scan_out_names "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_in_names]
set core_scan_outputs [get_ports $core_scan_out_names]
set ring_scan_inputs [get_ports {scan_in[35]}]
set ring_scan_outputs [get_ports {scan_out[35]}]

# the flow leaves scan_en free, so that shift paths get hold repair under the functional clocks
if {![info exists scan_enable]} {
    set_input_delay {*}$core_outside -max 330 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    # scan_en only switches between shift and capture, with ten core periods or more around it, so its
    # tree to every scan flop and slice gets ten cycles for setup while hold stays at the same edge
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}

set_input_delay {*}$core_outside -max $test_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $test_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $test_budget $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max $test_budget $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# clock domain crossings
# the ring node's request and acknowledge cross through two-stage synchronizers, and the address, write data
# and read data that go with them are held stable until the synchronized flag samples them. Every crossing path
# is bounded to 941 ps, one functional core period, in both modes, so that held data lands before the flag that
# releases it. Its hold check is dropped because the two clocks have no phase relation.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# asynchronous inputs
# rst_n and ring_rst_n enter two-stage synchronizers in their own domains, so they are only bounded, to one period
# of the clock that samples them, and have no hold check; their input delays only start the paths
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports {ring_rst_n ring_node_id*}]
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ring_node_id is a strap that stays fixed while the block runs; it gets a loose bound of one ring period
# so that its paths stay constrained, and no hold check
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_node_id*]
set_false_path -hold -from [get_ports ring_node_id*]
