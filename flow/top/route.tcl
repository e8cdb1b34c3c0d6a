source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/macros.tcl
source $::env(FLOW_COMMON)/pins.tcl
source $::env(FLOW_COMMON)/top_design.tcl
source flow/top/corners.tcl
source flow/top/balance.tcl
source flow/top/hold.tcl

open_top_built_stage

# global route
# signals stop at M7, below the grid's M8 and M9. M2 carries the rails beside the pins of the top's cells, and
# M4 to M7 keep their full capacity for the buses along the spine and into the slices' pins: with a fifth of
# it taken, as on the lower layers, over 4,000 tracks overflowed
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0
global_route -congestion_report_file [stage_report congestion.rpt] -verbose
estimate_parasitics -global_routing
write_clock_balance [stage_report global_route_balance_before.tsv]
report_top_timing global_route_before_repair

# repair on global routes
# the routed clock wires move the top's registers against the slices' pins, so the slices are balanced again
global_route -start_incremental
set balance_estimate -global_routing
balance_slices
repair_design
repair_timing -setup -setup_margin 15
size_slices
# the slice outputs' delay cells grow where the global routes leave them short, rather than take a buffer behind
estimate_parasitics -global_routing
pad_slice_outputs 12
# hold is repaired 8 ps past 0: flat timing counts the input budgets from the mean of every register, which
# the slices pull a few ps earlier than the top's own registers once the wires are extracted
set transmit_nets [transmit_hold_nets]
set_dont_touch $transmit_nets
repair_timing -hold -hold_margin 8
unset_dont_touch $transmit_nets
detailed_placement
global_route -end_incremental -congestion_report_file [stage_report congestion_repaired.rpt]
estimate_parasitics -global_routing
write_clock_balance [stage_report global_route_balance.tsv]
report_top_timing global_route

# antennas
if {[check_antennas -report_file [stage_report antenna_global.rpt]] > 0} {
    repair_antennas -jumper_only
}

# supply vias beside pins
# a rail strap on M5 can stand just inside an edge that carries pins, and the landings of its via stacks on
# the pins' layer then come within the spacing rules of the pins, which the router cannot mend since both
# are fixed; such vias are taken out, and the strap keeps its other vias to the rails
set block [ord::get_db_block]

proc via_layers {sbox} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
        set via [$sbox getTechVia]
    }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

set clearance [to_dbu 0.1]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins [list [[$box getTechLayer] getName] [expr {[$box xMin] - $clearance}] \
                [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        }
    }
}
set removed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set layers [via_layers $sbox]
            foreach pin $pins {
                lassign $pin layer x0 y0 x1 y1
                if {$layer in $layers && [$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "supply vias taken out beside pins: $removed"

# detailed route
detailed_route -output_drc [stage_report route_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# repair on extracted wires
# the layout tool's own step, from its settings file, with a fresh count of the router's violations
# the repair on extracted wires leaves the transmit outputs' nets alone, since each has its one delay cell
set transmit_nets [transmit_hold_nets]
set_dont_touch $transmit_nets
repair_after_route [stage_report route_drc_repaired.rpt]
unset_dont_touch $transmit_nets
check_antennas -report_file [stage_report antenna.rpt]

save_stage
