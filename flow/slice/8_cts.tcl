source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/macros.tcl
source [file join [file dirname [info script]] corners.tcl]

open_corner_stage

# clock wires
# the platform prices clock wires at 51 ohm/um, while the tree is routed on M5 at 19, so the tree is sized
# for M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# memories off the tree
# the tree builder would give the way memories a macro tree of their own, clocked well before the
# registers that feed them; their clock pins are taken off the clock net here and hung on the register
# tree below
set memory_pins {}
foreach inst [block_instances fakeregfile_64x64] {
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        dict lappend memory_pins [$inst getName] $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# tree
# wide buffers alone keep the tree to eight levels and the mean arrival near 250 ps at SS; the clock-path
# slew limit of 55 ps at SS is what the tree aims under, and keeps the register pins well under 60 ps at TT,
# where leaves with long wires come nearest it
set_max_transition 55 -clock_path [all_clocks]
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# memories on the register tree
# each memory gets a buffer of its own beside its clock pins, fed from the net that feeds the nearest leaf
# buffer of the ungated tree, so that it is clocked at the level of the registers around it
proc leaf_buffers {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            set registers 0
            foreach load [$out getITerms] {
                if {[regexp {^S?DFF?} [[[$load getInst] getMaster] getName]]} {
                    incr registers
                }
            }
            if {$registers} {
                lappend leaves $inst
            } else {
                lappend pending $out
            }
        }
    }
    return $leaves
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo [expr {round(3.0 * $units)}]
set index 0
dict for {name pins} $memory_pins {
    set memory [$block findInst $name]
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best {}
    foreach leaf [leaf_buffers [lindex $pins 1]] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach {iterm root} $pins {
        $iterm connect $net
    }
    set box [$memory getBBox]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $halo - [[$best getMaster] getWidth]}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "$name: clkbuf_memory_$index beside its clock pins, fed as [$best getName]"
    incr index
}

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup > [stage_report cts_skew.rpt]
report_clock_skew -hold >> [stage_report cts_skew.rpt]
report_clock_latency > [stage_report cts_latency.rpt]
report_cts -out_file [stage_report cts.rpt]
report_corner_timing cts_before_repair

# repair behind the tree
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6

# legal placement
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_clock_skew -setup >> [stage_report cts_skew.rpt]
report_corner_timing cts
report_design_area
save_stage
