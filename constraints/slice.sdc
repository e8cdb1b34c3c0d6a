# times in ps, capacitances in fF

# the sign-off modes set period_ps and scan_enable before they source this file
if {![info exists period_ps]} {
    set period_ps 941
}

# core clock
create_clock -name clk -period $period_ps [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the way memories have only a typical view, so their own delays get 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

if {[info exists scan_enable]} {
    # the mode fixes scan_en, so that the scan multiplexers and the clock gates' test enables take one side only
    set_case_analysis $scan_enable [get_ports scan_en]
}

# drivers and loads
# timing views are written with port_drivers 0, so that the clock pin's driver stays out of their arcs
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# fabric ports
set fabric_inputs [get_ports {fab_req_valid fab_req_hdr* fab_rsp_valid fab_rsp_hdr*}]
set fabric_outputs [get_ports {fab_req_ready fab_rsp_ready fab_rx_*}]
set_input_delay {*}$outside -max 560 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 560 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# spine ports and the registered reset
set spine_inputs [get_ports {rst_n sp_tx_credit sp_rx_* sp_cfg_valid sp_cfg_write sp_cfg_addr* sp_cfg_wdata*}]
set spine_outputs [get_ports {sp_tx_valid sp_tx_kind* sp_tx_slots* sp_cfg_ack sp_cfg_rdata*}]
set_input_delay {*}$outside -max 450 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 450 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# test ports, beside the fabric pins
set test_inputs [get_ports {scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 560 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 560 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
