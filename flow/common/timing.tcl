proc write_timing_summary {mode file} {
    set lines [list "mode\t$mode" "clocks\tideal"]
    foreach {side name} {max setup min hold} {
        lappend lines [format "%s_wns_ps\t%.1f" $name [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
        lappend lines [format "%s_tns_ps\t%.1f" $name [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
        lappend lines [format "%s_failing_endpoints\t%d" $name [sta::endpoint_violation_count $side]]
    }
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
}
