set name $::env(CHECK_NAME)
set faults {}

# the file itself: SDC commands with literal values, no Tcl of its own
set sdc_commands {
    current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense set_case_analysis
    set_timing_derate set_driving_cell set_drive set_input_transition set_load set_fanout_load
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    group_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_units
}
set object_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
    all_clocks all_registers list
}
set channel [open $::env(CHECK_SDC)]
set number 0
set command ""
while {[gets $channel line] >= 0} {
    incr number
    append command $line \n
    if {![info complete $command]} continue
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} continue
    set first [lindex [split $text] 0]
    if {$first ni $sdc_commands} {
        lappend faults "line $number: $first is not an SDC command"
        continue
    }
    # braces quote object names, which may hold a dollar sign
    regsub -all {\{[^\{\}]*\}} $text {} bare
    if {[string first "\$" $bare] >= 0} {
        lappend faults "line $number: a Tcl variable"
    }
    foreach {- inner} [regexp -all -inline {\[\s*(\S+)} $bare] {
        if {$inner ni $object_commands} {
            lappend faults "line $number: $inner is not an object query"
        }
    }
}
close $channel

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

# reading: no error and no warning, and no procedure or variable left behind; swig's object handles are
# commands too, and are passed by
set read [apply {{sdc} {
    set commands [info commands]
    set globals [info globals]
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} error]
    set messages [sta::redirect_string_end]
    set added [lmap command [info commands] {
        if {$command in $commands || [string match _*_p_* $command]} continue
        set command
    }]
    set variables [lmap global [info globals] { if {$global in $globals} continue; set global }]
    list $status $error $messages $added $variables
}} $::env(CHECK_SDC)]
lassign $read status error messages added variables
puts $messages
if {$status} {
    lappend faults "read_sdc: $error"
}
foreach line [split $messages \n] {
    if {[regexp {^\[?(Warning|Error|WARNING|ERROR)} $line]} {
        lappend faults "read_sdc: $line"
    }
}
foreach command $added {
    lappend faults "read_sdc defines the command $command"
}
foreach global $variables {
    lappend faults "read_sdc sets the variable $global"
}

# timing: no endpoint, input or output left unconstrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages \n] {
    if {[regexp {^\[?(Warning|Error|WARNING|ERROR)} $line]} {
        lappend faults "check_setup: $line"
    }
}

# a clock gate whose clock arc the case analysis switched off leaves every register behind it unclocked
if {[llength $faults]} {
    sta::redirect_string_begin
    report_disabled_edges
    set disabled [sta::redirect_string_end]
    set gates [regexp -all -line {^\S+ CLK GCLK constant} $disabled]
    if {$gates} {
        puts "handoff sdc $name: note: $gates clock gates have the arc from CLK to GCLK off by case analysis"
    }
}

foreach fault $faults {
    puts "handoff sdc $name: $fault"
}
if {[llength $faults]} {
    puts "handoff sdc $name: FAIL, [llength $faults] faults"
    exit 1
}
puts "handoff sdc $name: PASS"
