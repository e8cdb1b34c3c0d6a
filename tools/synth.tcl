set top $env(SYNTH_TOP)
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 1}]
set_thread_count $threads

# libraries, standard cells first and macros last, so the first file sets the units
read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_LIBS)

read_rtl -top $top {*}$env(SYNTH_RTL)

# registers keep their names and count, so that the netlist can be traced back to the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# instantiated clock gates stay, also the ones whose enable is constant
set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $env(SYNTH_STAGES)

report_results > $env(SYNTH_REPORTS)/synth_results.rpt
report_cell_usage > $env(SYNTH_REPORTS)/synth_cells.rpt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/synth_paths.rpt
write_netlist $env(SYNTH_NETLIST)
