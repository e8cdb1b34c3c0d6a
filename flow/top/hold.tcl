# one delay cell on each slice output that misses hold
# the landing entries capture about 26 ps after the slices' registers launch at FF, behind a clock path that the
# two share only for its first two levels, so every spine output of a slice needs 30 to 40 ps. Padded with the
# repair's plain buffers, that came to 3.5 cells a pin (6,652 in all); the kit's delay cells give it with one.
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

proc pad_slice_outputs {margin} {
    unset_dont_use [get_lib_cells [lmap cell $::hold_delay_cells { string cat */ $cell }]]
    # FF delays at a load of about 2 fF and a slew of 10 ps, from the kit's tables
    set delays [dict create HB1xp67_ASAP7_75t_R 15 HB2xp67_ASAP7_75t_R 22 HB3xp67_ASAP7_75t_R 30 HB4xp67_ASAP7_75t_R 38]
    set needs {}
    set count 0
    foreach slice [block_instances mel_slice] {
        foreach iterm [$slice getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins [$slice getName]/[[$iterm getMTerm] getName]]
            set slack [get_property $pin slack_min]
            if {$slack eq "" || $slack eq "INF" || $slack >= $margin} continue
            set need [expr {$margin - $slack}]
            lappend needs $need
            set chosen [lindex $::hold_delay_cells end]
            dict for {cell delay} $delays {
                if {$delay >= $need} {
                    set chosen $cell
                    break
                }
            }
            set name [$slice getName]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]
            insert_buffer -net [[$iterm getNet] getName] -buffer_cell $chosen -buffer_name hold_pad_$name \
                -net_name hold_pad_$name -location [loads_centre $iterm]
            incr count
        }
    }
    set_dont_use [get_lib_cells [lmap cell $::hold_delay_cells { string cat */ $cell }]]
    if {$count} {
        set needs [lsort -real $needs]
        puts [format "hold pads: %d slice outputs, need %.1f to %.1f ps (median %.1f)" $count [lindex $needs 0] \
            [lindex $needs end] [lindex $needs [expr {$count / 2}]]]
    } else {
        puts "hold pads: no slice output misses hold"
    }
}
