# one delay cell on each slice output that misses hold
# the landing entries capture about 26 ps after the slices' registers launch at FF, behind a clock path that the
# two share only for its first two levels, so a transmit output of a slice needs up to 24 ps at FF and 32 ps at
# SS at a margin of 6 ps (run h1). Padded with the repair's plain buffers, that came to 3.5 cells a pin (6,652
# in all, run t4); the kit's delay cells give it with one.
# The cell stands at the middle of the entries that it drives, because a delay cell beside the pin drove up to
# 44 um of wire to them and its slew passed the limit of 0.32 ns at SS (run to6)
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc loads_centre {driver} {
    set xs {}
    set ys {}
    foreach load [[$driver getNet] getITerms] {
        if {$load eq $driver} continue
        lassign [centre_um [[$load getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# least hold slack through a pin at one corner, or {} where no hold check passes through it
proc corner_hold_slack {pin corner} {
    with_output_to_variable text {
        report_checks -path_delay min -through $pin -scenes $corner -format slack_only -digits 3
    }
    set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9]+\.[0-9]+)\s*$} $text]
    set least {}
    foreach {line slack} $slacks {
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
    }
    return $least
}

# hold cells behind a slice output, reached from it through hold cells alone: a delay cell of an earlier stage,
# and buffers that a repair put ahead of it, behind it or on the branch to one of its loads
proc hold_cells_behind {net} {
    set cells {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {![regexp {^(hold_pad_.*|hold[0-9]+)$} [$inst getName]]} continue
        lappend cells $inst
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
            lappend cells {*}[hold_cells_behind $out]
        }
    }
    return $cells
}

# true where a slice output's net drives one hold cell and nothing else
proc lone_hold_cell {iterm cells} {
    if {[llength $cells] != 1} {
        return 0
    }
    set loads 0
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
            incr loads
        }
    }
    expr {$loads == 1}
}

# each delay cell is chosen by the pin's need at SS and at FF alike, against its delay at that corner: a need
# that SS alone sets takes a smaller cell than its FF delay would ask for
proc pad_slice_outputs {margin} {
    unset_dont_use [get_lib_cells [lmap cell $::hold_delay_cells { string cat */ $cell }]]
    # delays at a load of about 1.5 fF and a slew of 10 ps, the lesser of rise and fall, from the kit's tables
    set delays [dict create HB1xp67_ASAP7_75t_R {ss 28 ff 15} HB2xp67_ASAP7_75t_R {ss 42 ff 22} \
        HB3xp67_ASAP7_75t_R {ss 58 ff 30} HB4xp67_ASAP7_75t_R {ss 75 ff 38}]
    set needs {ss {} ff {}}
    set chosen_cells {}
    set count 0
    set removed 0
    foreach slice [block_instances mel_slice] {
        foreach iterm [$slice getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            # the transmit outputs feed the landing entries; the others reach the top's ports or the register
            # bus and are left to hold repair
            if {![string match sp_tx_* [[$iterm getMTerm] getName]]} continue
            set pin [get_pins [$slice getName]/[[$iterm getMTerm] getName]]
            set slack [get_property $pin slack_min]
            set short [expr {$slack ne "" && $slack ne "INF" && $slack < $margin}]
            # a pin keeps a lone cell ahead of all its loads that meets the margin; any other hold cells behind
            # it, or a lone cell that falls short, give way to one delay cell chosen afresh
            set cells [hold_cells_behind [$iterm getNet]]
            if {!$short && ([llength $cells] == 0 || [lone_hold_cell $iterm $cells])} continue
            if {[llength $cells]} {
                remove_buffers [lmap inst $cells { get_cells [$inst getName] }]
                incr removed [llength $cells]
                set slack [get_property $pin slack_min]
                if {$slack eq "" || $slack eq "INF" || $slack >= $margin} continue
            }
            set pin_needs {}
            foreach corner {ss ff} {
                set corner_slack [corner_hold_slack $pin $corner]
                set need [expr {$corner_slack eq "" ? 0.0 : max(0.0, $margin - $corner_slack)}]
                dict set pin_needs $corner $need
                dict lappend needs $corner $need
            }
            set chosen [lindex $::hold_delay_cells end]
            dict for {cell corner_delays} $delays {
                if {[dict get $corner_delays ss] >= [dict get $pin_needs ss] &&
                    [dict get $corner_delays ff] >= [dict get $pin_needs ff]} {
                    set chosen $cell
                    break
                }
            }
            dict incr chosen_cells $chosen
            set name [$slice getName]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]
            insert_buffer -net [[$iterm getNet] getName] -buffer_cell $chosen -buffer_name hold_pad_$name \
                -net_name hold_pad_$name -location [loads_centre $iterm]
            incr count
        }
    }
    set_dont_use [get_lib_cells [lmap cell $::hold_delay_cells { string cat */ $cell }]]
    if {$count} {
        foreach corner {ss ff} {
            set sorted [lsort -real [dict get $needs $corner]]
            puts [format "hold pads: %d slice outputs, need at %s %.1f to %.1f ps (median %.1f)" $count $corner \
                [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {$count / 2}]]]
        }
        puts "hold pads: cells chosen $chosen_cells, in place of $removed hold cells of earlier steps"
    } else {
        puts "hold pads: no slice output misses hold"
    }
}

# the nets from the slices' transmit outputs through their delay cells to the landing entries
proc transmit_hold_nets {} {
    set nets {}
    foreach slice [block_instances mel_slice] {
        foreach iterm [$slice getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set port [[$iterm getMTerm] getName]
            if {![string match sp_tx_* $port]} continue
            lappend nets [get_nets -of_objects [get_pins [$slice getName]/$port]]
            foreach inst [hold_cells_behind [$iterm getNet]] {
                lappend nets [get_nets -of_objects [get_pins [$inst getName]/Y]]
            }
        }
    }
    return $nets
}
