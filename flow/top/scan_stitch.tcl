source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/top_design.tcl

open_top_stage
set block [ord::get_db_block]

# clock domain of a flop: its clock pin traced back through buffers, inverters and clock gates to a port
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        if {[llength $driver] != 1} break
        set inst [[lindex $driver 0] getInst]
        set source [$inst findITerm CLK]
        if {$source eq "NULL"} {
            set source [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
        }
        set net [$source getNet]
    }
    error "no clock port found for [$flop getName]"
}

# the port or flop that drives a net through buffers and inverters, as {port NAME} or {flop NAME}
proc source_of {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list port [[lindex $ports 0] getName]]
        }
        set driver [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        if {[llength $driver] != 1} { return {} }
        set inst [[lindex $driver 0] getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            return [list flop [$inst getName]]
        }
        set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $inputs] != 1} { return {} }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

set flops [scan_flops]
set domain [dict create]
foreach flop $flops {
    dict set domain [$flop getName] [clock_port $flop]
}

# crossings
# a receiver takes its data from an asynchronous port or from a flop of the other clock. One whose output
# feeds a single flop is a synchronizer's first stage, and that second stage follows it in the chain, so
# that the first stage feeds nothing but the flop after it; no chain ends on a receiver
set asynchronous {rst_n ring_rst_n}
set receivers [dict create]
set second_after [dict create]
foreach flop $flops {
    lassign [source_of [[$flop findITerm D] getNet]] kind name
    if {$kind eq "" || ($kind eq "port" && $name ni $asynchronous)} continue
    if {$kind eq "flop" && [dict get $domain $name] eq [dict get $domain [$flop getName]]} continue
    dict set receivers [$flop getName] 1
    set loads {}
    foreach load [[net_of_output $flop QN] getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            if {[[$load getMTerm] getName] eq "D"} { lappend loads $inst }
            continue
        }
        set out [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        foreach next [[[lindex $out 0] getNet] getITerms] {
            set target [$next getInst]
            if {[$next isInputSignal] && [[$next getMTerm] getName] eq "D" && [string match SDF* [[$target getMaster] getName]]} {
                lappend loads $target
            }
        }
    }
    if {[llength $loads] == 1} {
        dict set second_after [$flop getName] [lindex $loads 0]
    }
}
puts "crossing receivers: [dict size $receivers], of them synchronizer first stages: [dict size $second_after]"

proc keep_stages_together {chain} {
    set seconds [lmap {first second} $::second_after { $second getName }]
    set ordered {}
    foreach flop $chain {
        if {[$flop getName] in $seconds} continue
        lappend ordered $flop
        if {[dict exists $::second_after [$flop getName]]} {
            lappend ordered [dict get $::second_after [$flop getName]]
        }
    }
    set last [expr {[llength $ordered] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set name [[lindex $ordered $index] getName]
        if {![dict exists $::receivers $name] && ![dict exists $::second_after $name]} break
    }
    if {$index < 0} {
        error "a chain of receivers alone"
    }
    if {$index != $last} {
        set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
    }
    return $ordered
}

# chains
# the core domain's flops in three chains by location, scan_in[32] to [34], and the ring domain's in one,
# scan_in[35]; the slices' chains pass through the top on scan_in[0] to [31] as the rtl connects them
set core_flops [lmap flop $flops { if {[dict get $domain [$flop getName]] eq "clk"} { set flop } else continue }]
set ring_flops [lmap flop $flops { if {[dict get $domain [$flop getName]] eq "ring_clk"} { set flop } else continue }]
if {[llength $core_flops] + [llength $ring_flops] != [llength $flops]} {
    error "flops on neither clk nor ring_clk"
}
set core_chains [scan_chains_by_location $core_flops 3]
set chains [concat $core_chains [scan_chains_by_location $ring_flops 1]]
set chains [lmap chain $chains { keep_stages_together $chain }]
set index 32
foreach chain $chains {
    scan_connect_chain $chain "scan_in\[$index\]" "scan_out\[$index\]"
    incr index
}

set out [open [stage_report scan_chains.tsv] w]
puts $out "chain\tscan_in\tscan_out\tdomain\tflops\tinversions"
set index 32
foreach chain $chains {
    set clock [dict get $domain [[lindex $chain 0] getName]]
    puts $out [format "%d\tscan_in\[%d\]\tscan_out\[%d\]\t%s\t%d\t%d" $index $index $index $clock [llength $chain] [llength $chain]]
    incr index
}
puts $out ""
puts $out "chain\tposition\tflop"
set index 32
foreach chain $chains {
    set position 0
    foreach flop $chain {
        puts $out "$index\t$position\t[$flop getName]"
        incr position
    }
    incr index
}
close $out

# checks through global placement
estimate_parasitics -placement
check_setup -verbose > [stage_report check_setup.rpt]
if {[file size [stage_report check_setup.rpt]]} {
    error "the constraints leave gaps: see [stage_report check_setup.rpt]"
}
global_connect
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [stage_report grid_$net.rpt]
}

save_stage
write_verilog $::env(STAGE_OUT).v
