# all corners in one session, so that the register chosen as the reference pin of the port budgets sits near
# the mean clock arrival at each of them
define_corners {*}$::env(SDC_CORNERS)
foreach corner $::env(SDC_CORNERS) {
    foreach lib $::env(SDC_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_IN)
foreach corner $::env(SDC_CORNERS) {
    read_spef -corner $corner $::env(SDC_SPEF_$corner)
}

# constraints as timed behind the clock tree
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)

# A plain timer passes no rising edge through a clock gate whose test enable is held at 1, so in the shift mode
# every register behind a gate would be left unclocked. The hand-off frees scan_en there, which times every path
# at the shift clocks, and bounds it like a strap, to one core period and with no hold check.
set scan_enable [get_ports scan_en]
if {[sta::pin_case_logic_value [sta::get_port_pin $scan_enable]] eq "1"} {
    unset_case_analysis $scan_enable
    set_input_delay 0 -clock clk $scan_enable
    set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from $scan_enable
    set_false_path -hold -from $scan_enable
}

write_sdc -digits 6 $::env(SDC_WRITTEN)

# With several corners loaded the writer names the slow library of each driving cell, which a reader that
# loads another corner can't find, so the library is dropped. It also repeats a derate of the way memory once
# for each corner, so a derate that was written before is left out. A command runs on over lines that end in
# a backslash.
set in [open $::env(SDC_WRITTEN)]
set out [open $::env(SDC_OUT) w]
set seen {}
set command ""
while {[gets $in line] >= 0} {
    append command $line \n
    if {[string index $line end] eq "\\"} continue
    if {[string match set_driving_cell* $command]} {
        regsub { -library \S+} $command {} command
    }
    if {[string match set_timing_derate* $command]} {
        if {[dict exists $seen $command]} {
            set command ""
            continue
        }
        dict set seen $command 1
    }
    puts -nonewline $out $command
    set command ""
}
puts -nonewline $out $command
close $in
close $out
