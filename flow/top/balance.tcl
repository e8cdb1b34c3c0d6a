# the view's clock tree delay inside the slice at its clock pin, {min max} at the given slew; the tables are
# read once a file
proc view_insertion {lib slew} {
    global view_tables
    if {![info exists view_tables] || ![dict exists $view_tables $lib]} {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        set tables {}
        foreach side {min max} {
            set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"}]
            if {![regexp $pattern $text -> template values]} {
                lappend tables {0} {0}
                continue
            }
            set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"}]
            set index 0
            regexp $pattern $text -> index
            lappend tables [split $index ,] [split $values ,]
        }
        dict set view_tables $lib $tables
    }
    lassign [dict get $view_tables $lib] min_index min_values max_index max_values
    list [interpolate $min_index $min_values $slew] [interpolate $max_index $max_values $slew]
}

proc interpolate {xs ys x} {
    set last [expr {[llength $xs] - 1}]
    if {$last == 0} {
        return [lindex $ys 0]
    }
    for {set i 1} {$i < $last && $x > [lindex $xs $i]} {incr i} {}
    set x0 [lindex $xs [expr {$i - 1}]]
    set x1 [lindex $xs $i]
    set y0 [lindex $ys [expr {$i - 1}]]
    set y1 [lindex $ys $i]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# early and late clock arrival of the rising edge at a pin, in ps
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    error "no rising clk arrival at $pin in $corner: $text"
}

# latency of a slice's registers: the mid of early and late arrival at its clock pin plus the mid of the
# insertion delays that its view gives at that pin's slew
proc slice_register_latency {slice corner} {
    set libs [dict create ss $::env(TOP_SLICE_LIB) ff $::env(TOP_SLICE_FAST_LIB)]
    set pin [get_pins [$slice getName]/clk]
    lassign [clock_arrival $pin $corner] early late
    lassign [view_insertion [dict get $libs $corner] [get_property $pin slew_max_rise]] inside_min inside_max
    list [expr {($early + $late) / 2}] $inside_min $inside_max [expr {($early + $late + $inside_min + $inside_max) / 2}]
}

# clock balance of the top's registers against the slices' registers
proc write_clock_balance {file} {
    set out [open $file w]
    puts $out "corner\tsink\tpin_ps\tinsertion_min_ps\tinsertion_max_ps\tregisters_ps\tagainst_top_ps"
    foreach corner {ss ff} {
        set top [mean_clock_arrival clk $corner]
        puts $out [format "%s\ttop registers\t\t\t\t%.1f\t0.0" $corner $top]
        foreach slice [block_instances mel_slice] {
            lassign [slice_register_latency $slice $corner] pin inside_min inside_max registers
            puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $corner [$slice getName] $pin $inside_min $inside_max \
                $registers [expr {$registers - $top}]]
        }
    }
    close $out
    puts [read [set channel [open $file]]][close $channel]
}

# slices on the registers' latency
# the budgets count from the mean of the mid of early and late clock arrivals, while the tree builder left the
# slices' registers up to 16 ps off the top's either way. Where a slice is late, the trunk of the top's
# registers gets a buffer; then the buffer that drives each slice's clock pin alone is sized, with another in
# front of it where the slice is still early, so that its registers come nearest the top's at SS and FF alike
set slice_clock_cells {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set balance_tolerance 4.0
# -placement, or -global_routing once the nets have global routes
set balance_estimate -placement

proc pin_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return {}
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "[$inst getName] has no connected input"
}

proc mean_latencies {} {
    dict create ss [mean_clock_arrival clk ss] ff [mean_clock_arrival clk ff]
}

# the slice's registers against the top's at SS and FF, and the worse of the two in size
proc slice_offsets {slice tops} {
    set offsets [lmap corner {ss ff} {
        expr {[lindex [slice_register_latency $slice $corner] 3] - [dict get $tops $corner]}
    }]
    list {*}$offsets [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
}

proc size_for_slice {slice tops buffer} {
    set best {}
    foreach cell $::slice_clock_cells {
        replace_cell $buffer $cell
        set offsets [slice_offsets $slice $tops]
        if {$best eq "" || [lindex $offsets 2] < [lindex $best_offsets 2]} {
            set best $cell
            set best_offsets $offsets
        }
    }
    replace_cell $buffer $best
    puts [format "%s: %s as %s, %+.1f ps at SS and %+.1f ps at FF from the top's registers" [$slice getName] $buffer $best \
        {*}[lrange $best_offsets 0 1]]
    return $best_offsets
}

# a buffer in front of some loads of a net, beside the net's driver
proc buffer_loads {loads name} {
    set driver [[pin_driver [lindex $loads 0]] getInst]
    set pins [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    set buffer [insert_buffer -load_pins $pins -buffer_cell [lindex $::slice_clock_cells end] \
        -location [lmap value [$driver getLocation] { to_um $value }] -buffer_name $name -net_name ${name}_net]
    estimate_parasitics $::balance_estimate
    get_full_name $buffer
}

# the buffer that drives a slice's clock pin alone; one is put in where the pin shares its net
proc slice_driver {slice} {
    set pin [$slice findITerm clk]
    if {[llength [[$pin getNet] getITerms]] == 2} {
        return [[[pin_driver $pin] getInst] getName]
    }
    buffer_loads [list $pin] clkbuf_[$slice getName]
}

# loads, by net, of the subtrees that reach registers and no slice
proc register_trunks {} {
    set path_nets {}
    foreach slice [block_instances mel_slice] {
        set iterm [$slice findITerm clk]
        while {1} {
            dict set path_nets [[$iterm getNet] getName] [$iterm getNet]
            set driver [pin_driver $iterm]
            if {$driver eq ""} break
            set iterm [input_of [$driver getInst]]
        }
    }
    set trunks {}
    dict for {name net} $path_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
            set output [lindex [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0]
            if {$output ne "" && [$output getNet] ne "NULL" && [dict exists $path_nets [[$output getNet] getName]]} continue
            dict lappend trunks $name $iterm
        }
    }
    return $trunks
}

# the latest of the slices at either corner once their own buffers are sized, the earlier corner of each
proc latest_slice {tops} {
    set latest -1e9
    foreach slice [block_instances mel_slice] {
        lassign [size_for_slice $slice $tops [slice_driver $slice]] offset_ss offset_ff
        set latest [expr {max($latest, min($offset_ss, $offset_ff))}]
    }
    return $latest
}

proc balance_slices {} {
    set tops [mean_latencies]
    set latest [latest_slice $tops]

    # trunk delay: the fastest cell that leaves no slice late, and another buffer if even the slowest does not
    set trunk_count 0
    while {$latest > $::balance_tolerance && $trunk_count < 3} {
        incr trunk_count
        set buffers {}
        dict for {net loads} [register_trunks] {
            lappend buffers [buffer_loads $loads clkbuf_registers_${trunk_count}_[llength $buffers]]
        }
        set best {}
        foreach cell [lreverse $::slice_clock_cells] {
            foreach buffer $buffers {
                replace_cell $buffer $cell
            }
            set tops [mean_latencies]
            set latest [latest_slice $tops]
            puts [format "register trunk as %s: the top's registers at %.1f ps at SS, the latest slice %+.1f ps" $cell \
                [dict get $tops ss] $latest]
            if {$latest <= $::balance_tolerance} {
                set best $cell
                break
            }
        }
        if {$best ne ""} break
    }

    # early slices; a buffer that leaves a slice further off is taken out again
    foreach slice [block_instances mel_slice] {
        for {set step 0} {$step < 4} {incr step} {
            set driver [slice_driver $slice]
            lassign [size_for_slice $slice $tops $driver] offset_ss offset_ff worst
            if {$worst <= $::balance_tolerance || $offset_ss + $offset_ff > 0} break
            set pad [buffer_loads [list [$slice findITerm clk]] clkpad_[$slice getName]_$step]
            if {[lindex [size_for_slice $slice $tops $pad] 2] >= $worst} {
                remove_buffer $pad
                size_for_slice $slice $tops $driver
                break
            }
        }
    }
    return $tops
}

proc remove_buffer {name} {
    set buffer [[ord::get_db_block] findInst $name]
    set input_net [[input_of $buffer] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set loads [lmap iterm [$output_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
    estimate_parasitics $::balance_estimate
}

# the slices' own buffers sized again, after repairs that moved the top's registers a little
proc size_slices {} {
    set tops [mean_latencies]
    foreach slice [block_instances mel_slice] {
        size_for_slice $slice $tops [slice_driver $slice]
    }
}
