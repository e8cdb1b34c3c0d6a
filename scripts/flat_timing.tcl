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

# parasitics of the top, and of the slice under each of its placements
set slices [lsort [lmap cell [get_cells -filter "ref_name == $::env(FLAT_SLICE)" *] { get_full_name $cell }]]
proc read_parasitics {slices} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach slice $slices {
        read_spef -path $slice $::env(FLAT_SLICE_SPEF)
    }
}

# the parasitics come before the constraints, so that the port budgets' reference register is the one nearest
# the mean clock arrival on the extracted wires, as the budget check below takes it; read before them, the
# register was picked on unloaded wires, about 3 ps earlier at FF than the one nearest the mean (run h2). They are
# read once more after the constraints, whose port loads change the ports' nets
read_parasitics $slices
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics $slices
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

# clock balance at the slice ports
# the slice's budgets count from the mean clock arrival and allow 10 ps of clock imbalance on every slice path
# (the specification, section Port budgets), so the port registers of each placement must lie within 10 ps of
# that mean on average. The four clock pins are matched within 10 ps (section Clocking). Both limits are held at
# FF too, where the tree is faster
set skew_limit 10.0
set pin_spread_limit 10.0

# arrivals are taken midway between early and late, as the mean clock arrival is
proc midway {pin} {
    expr {[tcl::mathop::+ {*}[clock_arrival $pin clk]] / 2}
}

proc average {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# register clock pins of the cells that hold the given pins; clock gates and two-clock macros have none
proc registers_of {pins} {
    set found {}
    foreach pin $pins {
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
        set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $clock_pins] == 1} {
            lappend found [get_full_name [lindex $clock_pins 0]]
        }
    }
    lsort -unique $found
}

proc net_pins {net direction} {
    lmap leaf [get_pins -of_objects $net] {
        if {[get_property $leaf direction] ne $direction} continue
        set leaf
    }
}

set mean_arrival [mean_clock_arrival clk]
set arrivals {}
set pin_arrivals {}
set skew_misses 0
set worst_offset 0.0
set table [open $::env(FLAT_SKEW_TABLE) w]
puts $table "placement\tpin_early_ps\tpin_late_ps\tpin_slew_ps\tport_registers\tmean_ps\tleast_ps\tgreatest_ps\tinside_ps\toffset_ps\tlimit_ps\ttop_registers\ttop_mean_ps\tskew_least_ps\tskew_greatest_ps\tresult"
foreach slice $slices {
    # the timer gives a hierarchical pin its driver's arrival, which leaves out the top's wire to the pin, so
    # the pin is read at the first cells inside
    set roots [net_pins [get_nets $slice/clk] input]
    set pin_early [tcl::mathfunc::min {*}[lmap root $roots { lindex [clock_arrival $root clk] 0 }]]
    set pin_late [tcl::mathfunc::max {*}[lmap root $roots { lindex [clock_arrival $root clk] 1 }]]
    set pin_slew [tcl::mathfunc::max {*}[numbers [concat {*}[lmap root $roots { edge_values $root slew_max }]]]]
    set pin_arrival [expr {($pin_early + $pin_late) / 2}]
    dict set pin_arrivals $slice $pin_arrival

    # port registers inside, and the top's registers on the far side of the same pins
    set own {}
    set far {}
    set skews {}
    foreach pin [get_pins $slice/*] {
        set direction [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
        set leaves [net_pins [get_nets [get_full_name $pin]] $direction]
        if {![llength $leaves]} continue
        if {[llength [lmap leaf $leaves { if {[llength [get_property $leaf clocks]]} { set leaf } else continue }]]} continue
        if {[llength [lmap leaf $leaves { if {[sta::pin_sim_logic_value $leaf] in {0 1}} { set leaf } else continue }]]} continue
        if {$direction eq "input"} {
            set inner [registers_of [get_fanout -from $leaves -endpoints_only]]
            set outer [registers_of [get_fanin -to [net_pins [get_nets -of_objects $pin] output] -startpoints_only]]
        } else {
            set inner [registers_of [get_fanin -to $leaves -startpoints_only]]
            set outer [registers_of [get_fanout -from [net_pins [get_nets -of_objects $pin] input] -endpoints_only]]
        }
        foreach register [concat $inner $outer] {
            if {![dict exists $arrivals $register]} {
                dict set arrivals $register [midway [get_pins $register]]
            }
        }
        foreach register $inner {
            dict set own $register [dict get $arrivals $register]
        }
        foreach register $outer {
            dict set far $register [dict get $arrivals $register]
        }
        # slice register less top register
        foreach register $inner {
            foreach other $outer {
                lappend skews [expr {[dict get $arrivals $register] - [dict get $arrivals $other]}]
            }
        }
    }
    if {![dict size $own]} {
        error "no register inside the pins of $slice"
    }

    set values [dict values $own]
    set own_mean [average $values]
    set offset [expr {$own_mean - $mean_arrival}]
    set far_mean [expr {[dict size $far] ? [format %.1f [average [dict values $far]]] : ""}]
    set skew_range [expr {[llength $skews] ? [list [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]] : {0 0}}]
    set worst_offset [expr {max($worst_offset, abs($offset))}]
    set result [expr {abs($offset) <= $skew_limit ? "fits" : "exceeds"}]
    puts $table [format "%s\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%s\t%.1f\t%.1f\t%s" $slice \
        $pin_early $pin_late $pin_slew [llength $values] $own_mean [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] [expr {$own_mean - $pin_arrival}] $offset $skew_limit [dict size $far] \
        $far_mean {*}$skew_range $result]
    set line [format "%s skew of %s: clock pin at %.1f ps, %d port registers from %.1f to %.1f ps with mean %.1f ps, %+.1f ps off the mean arrival %.1f ps against %.1f, %d top registers with pairs from %+.1f to %+.1f ps" \
        $prefix $slice $pin_arrival [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        $own_mean $offset $mean_arrival $skew_limit [dict size $far] {*}$skew_range]
    if {$result eq "exceeds"} {
        incr skew_misses
        append line ", FAIL"
    }
    puts $line
}
close $table

# spread of the four clock pins, with the one farthest from their average
set pin_values [dict values $pin_arrivals]
set pin_spread [expr {[tcl::mathfunc::max {*}$pin_values] - [tcl::mathfunc::min {*}$pin_values]}]
set pin_average [average $pin_values]
set farthest [lindex [lsort -real -decreasing -index 1 [lmap {slice arrival} $pin_arrivals {
    list $slice [expr {abs($arrival - $pin_average)}]
}]] 0 0]
set line [format "%s clock pins of the placements from %.1f to %.1f ps, spread %.1f ps against %.1f" $prefix \
    [tcl::mathfunc::min {*}$pin_values] [tcl::mathfunc::max {*}$pin_values] $pin_spread $pin_spread_limit]
set spread_miss [expr {$pin_spread > $pin_spread_limit}]
if {$spread_miss} {
    append line ", $farthest farthest, FAIL"
}
puts $line

puts $summary [format "%s\t%s\tbudgets\t\t\t%d" $mode $corner $budget_misses]
puts $summary [format "%s\t%s\tclock pins\t%.1f\t\t%d" $mode $corner $pin_spread $spread_miss]
puts $summary [format "%s\t%s\tskew\t%.1f\t\t%d" $mode $corner $worst_offset $skew_misses]
close $summary
if {$failures || $budget_misses || $skew_misses || $spread_miss} {
    puts "$prefix FAIL"
    exit 1
}
puts "$prefix PASS"
