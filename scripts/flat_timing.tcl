# with FLAT_EXTRACT: the parasitics of one level's final database, for the sessions below
if {[info exists ::env(FLAT_EXTRACT)]} {
    read_db $::env(FLAT_EXTRACT)
    extract_parasitics -ext_model_file $::env(FLAT_RULES)
    write_spef $::env(FLAT_SPEF)
    exit
}

# one mode and one corner a session, as the sign-off times them
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set prefix "flat timing $mode $corner:"

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# parasitics of the top, and of the slice under each of its placements
set slices [lsort [lmap cell [get_cells -filter "ref_name == $::env(FLAT_SLICE)" *] { get_full_name $cell }]]
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
if {[info exists ::env(FLAT_EDIT)]} {
    source $::env(FLAT_EDIT)
}

# worst slack and paths
set failures 0
set summary [open $::env(FLAT_SUMMARY) w]
puts $summary "mode\tcorner\tcheck\tworst_ps\ttotal_ps\tfailing_endpoints"
foreach {side check} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    puts $summary [format "%s\t%s\t%s\t%.1f\t%.1f\t%d" $mode $corner $check $worst $total $failing]
    puts [format "%s %s worst %+.1f ps, total %.1f ps, %d failing endpoints" $prefix $check $worst $total $failing]
    if {$worst < 0} {
        incr failures
    }
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
        -format full_clock_expanded > $::env(FLAT_PATHS)_$check.rpt
}

# port budgets of the slice, at each placement
# they count from a register at the mean clock arrival, as the slice's own constraints do: an input's late
# arrival at the first cell inside the slice after that register's late clock, and its early arrival after the
# early clock; an output's late delay is what the top's side needs between the driver inside and the capturing
# register, before the reference register's early clock of the next cycle, and its early delay the hold that it
# needs after the late clock. The clock uncertainty stays out, since the slice's own timing has taken it.
# Late delays are held to the slice's budgets, early ones to its least budgets (0)
proc read_budgets {file mode} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set budgets {}
    foreach block [lrange [split [regsub -all {\[\[timing\.port\]\]} $text "\x01"] "\x01"] 1 end] {
        set block [lindex [split [regsub {\n\s*\[} $block "\x02"] "\x02"] 0]
        if {![regexp {name\s*=\s*"([^"]*)"} $block -> name]} continue
        if {[regexp {modes\s*=\s*\[([^\]]*)\]} $block -> modes] && ![string match "*\"$mode\"*" $modes]} continue
        foreach side {input output} {
            if {[regexp "${side}_ns\\s*=\\s*\\\[\\s*(\[-0-9.\]+)\\s*,\\s*(\[-0-9.\]+)\\s*\\\]" $block -> early late]} {
                lappend budgets [list $name $side [expr {1000.0 * $early}] [expr {1000.0 * $late}]]
            }
        }
    }
    return $budgets
}

# the binding budget of a port: the largest late and the smallest early delay of the entries that name it,
# which are what the slice's constraints must assume at least
proc port_budget {budgets port side} {
    set late {}
    set early {}
    foreach entry $budgets {
        lassign $entry name entry_side entry_early entry_late
        if {$entry_side ne $side || ![string match $name $port]} continue
        lappend late $entry_late
        lappend early $entry_early
    }
    if {![llength $late]} {
        return {}
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# the clock uncertainty of a check, as the worst path of that kind reports it
proc uncertainty {side} {
    with_output_to_variable text { report_checks -path_delay $side -path_group clk -group_path_count 1 }
    if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> value]} {
        error "no clock uncertainty in the worst $side path"
    }
    expr {abs($value)}
}

proc edge_values {pin property} {
    lmap edge {rise fall} { get_property $pin ${property}_$edge }
}

proc numbers {values} {
    lmap value $values { if {[string is double -strict $value] && abs($value) < 1e20} { set value } else continue }
}

# early and late clock arrival of the rising edge at a pin, in ps
proc clock_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r\\s+(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]: $text"
    }
    list $early $late
}

set budget_misses 0
if {$mode ne "func"} {
    puts "$prefix the slice's port budgets hold in functional mode alone, so none are checked here"
} else {
    set budgets [read_budgets $::env(FLAT_BUDGETS) $mode]
    set period [get_property [get_clocks clk] period]
    set reference [lindex [at_mean_arrival clk] end]
    lassign [clock_arrival $reference clk] reference_early reference_late
    set setup_uncertainty [uncertainty max]
    set hold_uncertainty [uncertainty min]
    puts [format "%s mean clock arrival at %s, %.1f ps early and %.1f ps late" $prefix [get_full_name $reference] \
        $reference_early $reference_late]
    set table [open $::env(FLAT_BUDGET_TABLE) w]
    puts $table "placement\tport\tdirection\tlate_ps\tbudget_ps\tearly_ps\tearly_budget_ps\tresult"
    foreach slice $slices {
        set counts [dict create checked 0 clock 0 constant 0 unused 0 untimed 0 missed 0]
        set least_late {}
        set least_early {}
        foreach pin [get_pins $slice/*] {
            set port [string range [get_full_name $pin] [string length $slice/] end]
            set direction [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
            set leaves [lmap leaf [get_pins -of_objects [get_nets [get_full_name $pin]]] {
                if {[get_property $leaf direction] ne $direction} continue
                set leaf
            }]
            if {![llength $leaves]} {
                dict incr counts unused
                continue
            }
            if {[llength [lmap leaf $leaves { if {[llength [get_property $leaf clocks]]} { set leaf } else continue }]]} {
                dict incr counts clock
                continue
            }
            if {[llength [lmap leaf $leaves { if {[sta::pin_sim_logic_value $leaf] in {0 1}} { set leaf } else continue }]]} {
                dict incr counts constant
                continue
            }
            set budget [port_budget $budgets $port $direction]
            if {$budget eq ""} {
                error "no budget of the slice names $port"
            }
            lassign $budget budget_early budget_late
            set late {}
            set early {}
            if {$direction eq "input"} {
                set arrivals_late [numbers [concat {*}[lmap leaf $leaves { edge_values $leaf arrival_max }]]]
                set arrivals_early [numbers [concat {*}[lmap leaf $leaves { edge_values $leaf arrival_min }]]]
                if {[llength $arrivals_late] && [llength $arrivals_early]} {
                    set late [expr {[tcl::mathfunc::max {*}$arrivals_late] - $reference_late}]
                    set early [expr {[tcl::mathfunc::min {*}$arrivals_early] - $reference_early}]
                }
            } else {
                set required_late {}
                set required_early {}
                foreach leaf $leaves {
                    foreach arrival [edge_values $leaf arrival_max] slack [edge_values $leaf slack_max] {
                        if {[llength [numbers [list $arrival $slack]]] == 2} {
                            lappend required_late [expr {$arrival + $slack}]
                        }
                    }
                    foreach arrival [edge_values $leaf arrival_min] slack [edge_values $leaf slack_min] {
                        if {[llength [numbers [list $arrival $slack]]] == 2} {
                            lappend required_early [expr {$arrival - $slack}]
                        }
                    }
                }
                if {[llength $required_late] && [llength $required_early]} {
                    set late [expr {$period + $reference_early - $setup_uncertainty - [tcl::mathfunc::min {*}$required_late]}]
                    set early [expr {$reference_late + $hold_uncertainty - [tcl::mathfunc::max {*}$required_early]}]
                }
            }
            if {$late eq ""} {
                dict incr counts untimed
                puts $table [format "%s\t%s\t%s\t\t%.1f\t\t%.1f\tuntimed" $slice $port $direction $budget_late $budget_early]
                puts "$prefix budget of $slice/$port ($direction): no timed path, FAIL"
                continue
            }
            dict incr counts checked
            set result [expr {$late <= $budget_late && $early >= $budget_early ? "fits" : "misses"}]
            puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $slice $port $direction $late $budget_late $early \
                $budget_early $result]
            if {$result eq "misses"} {
                dict incr counts missed
                puts [format "%s budget of %s/%s (%s): %.1f ps late against %.1f, %.1f ps early against %.1f, FAIL" \
                    $prefix $slice $port $direction $late $budget_late $early $budget_early]
            }
            set margin [expr {$budget_late - $late}]
            if {$least_late eq "" || $margin < [lindex $least_late 0]} {
                set least_late [list $margin $port]
            }
            set margin [expr {$early - $budget_early}]
            if {$least_early eq "" || $margin < [lindex $least_early 0]} {
                set least_early [list $margin $port]
            }
        }
        set misses [expr {[dict get $counts missed] + [dict get $counts untimed]}]
        incr budget_misses $misses
        puts [format "%s budgets of %s: %d ports checked (%d clock, %d constant, %d unused), least margin %.1f ps late (%s) and %.1f ps early (%s), %d miss" \
            $prefix $slice [dict get $counts checked] [dict get $counts clock] [dict get $counts constant] \
            [dict get $counts unused] {*}$least_late {*}$least_early $misses]
    }
    close $table
}

puts $summary [format "%s\t%s\tbudgets\t\t\t%d" $mode $corner $budget_misses]
close $summary
if {$failures || $budget_misses} {
    puts "$prefix FAIL"
    exit 1
}
puts "$prefix PASS"
