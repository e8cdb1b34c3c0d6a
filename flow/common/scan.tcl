proc net_of_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc net_of_output {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# each plain flop that has a scan twin (DFFHQNx2_ASAP7_75t_R to SDFHx2_ASAP7_75t_R) is replaced in place under
# its own name, with its scan enable on the net of the enable port; the instances that match a pattern of
# except stay plain
proc scan_swap {enable_port {except {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [net_of_port $enable_port]
    set swapped {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFF([HL])QN(x[0-9]+_.*)$} [[$inst getMaster] getName] -> edge rest]} {
            continue
        }
        if {[matches_any $except $name]} {
            continue
        }
        set twin [$db findMaster "SDF$edge$rest"]
        if {$twin eq "NULL"} {
            error "no scan twin SDF$edge$rest for $name"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set location [$inst getLocation]
        set orientation [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        $flop setOrient $orientation
        $flop setLocation {*}$location
        $flop setPlacementStatus $status
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        lappend swapped $name
    }
    return $swapped
}

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc flop_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# splits the flops into count chains of near-equal length, each a band of the core from south to north;
# a chain snakes through an even number of strips of its band, east along the first and west along the
# next, so that it starts and ends at the band's west side
proc scan_chains_by_location {flops count {strip_height 2.7}} {
    set placed [lmap inst $flops { list $inst {*}[flop_centre $inst] }]
    set placed [lsort -integer -index 2 [lsort -integer -index 1 $placed]]
    set total [llength $placed]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        set band [lrange $placed $start [expr {$end - 1}]]
        set start $end
        set low [lindex $band 0 2]
        set high [lindex $band end 2]
        set strips [expr {max(2, 2 * round(double($high - $low) / $units / $strip_height / 2))}]
        set step [expr {max(1.0, double($high - $low + 1) / $strips)}]
        set rows {}
        foreach entry $band {
            set strip [expr {min($strips - 1, int(($high - [lindex $entry 2]) / $step))}]
            dict lappend rows $strip $entry
        }
        set order {}
        for {set strip 0} {$strip < $strips} {incr strip} {
            if {![dict exists $rows $strip]} {
                continue
            }
            set row [lsort -integer -index 1 [dict get $rows $strip]]
            if {$strip % 2} {
                set row [lreverse $row]
            }
            lappend order {*}[lmap entry $row { lindex $entry 0 }]
        }
        lappend chains $order
    }
    return $chains
}

# a port's net, with the cells that only drove it (a tie and its buffers) taken away
proc free_output_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    $bterm disconnect
    if {$net ne "NULL"} {
        remove_idle_drivers $net
    }
}

proc remove_idle_drivers {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads]} {
        return
    }
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {[llength [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue }]]} {
            continue
        }
        set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_idle_drivers $input
        }
    }
}

# one chain from scan_in to scan_out through the flops in order; each flop inverts, because the twins have
# only QN
proc scan_connect_chain {flops in_port out_port} {
    set previous [net_of_port $in_port]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [net_of_output $flop QN]
    }
    free_output_port $out_port
    [[ord::get_db_block] findBTerm $out_port] connect $previous
}

# chain lengths in flops and inversions, and the wire that the chain's own hops take, flop centre to flop centre
proc write_scan_report {chains in_format out_format file} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set out [open $file w]
    puts $out "chain\tscan_in\tscan_out\tflops\tinversions\thops_um"
    set index 0
    foreach chain $chains {
        set count [llength $chain]
        set hops 0
        set previous {}
        foreach flop $chain {
            set centre [flop_centre $flop]
            if {[llength $previous]} {
                set hops [expr {$hops + abs([lindex $centre 0] - [lindex $previous 0]) + abs([lindex $centre 1] - [lindex $previous 1])}]
            }
            set previous $centre
        }
        puts $out [format "%d\t%s\t%s\t%d\t%d\t%.0f" $index [format $in_format $index] [format $out_format $index] \
            $count $count [expr {double($hops) / $units}]]
        incr index
    }
    puts $out ""
    puts $out "chain\tposition\tflop"
    set index 0
    foreach chain $chains {
        set position 0
        foreach flop $chain {
            puts $out "$index\t$position\t[$flop getName]"
            incr position
        }
        incr index
    }
    close $out
}
