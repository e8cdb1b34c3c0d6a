# floorplan and scan targets of one level, held against its placed DEF and the flow's settings
# CHECK_LEVEL is top, slice, or slice_start for the slice's checkpoint after the scan swap; CHECK_LEGAL set
# to 1 adds the checks on where cells stand, which only a legal placement meets; CHECK_EDIT names a script
# that changes the design before the checks

set level $::env(CHECK_LEVEL)
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
if {$level eq "top"} {
    read_lef $::env(CHECK_SLICE_LEF)
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

# results
set results {}
proc record {check item value limit ok} {
    lappend ::results [list $check $item $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

proc um {dbu} {
    expr {double($dbu) / $::units}
}

proc rect {rect} {
    list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}

proc box {object} {
    rect [$object getBBox]
}

proc area {rect} {
    lassign $rect x0 y0 x1 y1
    expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    area [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc grow {rect margin} {
    lassign $rect x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc near {a b tolerance} {
    expr {abs($a - $b) <= $tolerance}
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "not a metal layer: $name"
    }
    return $number
}

proc is_physical {inst} {
    expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}
}

proc is_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

proc macros {master} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set inst
    }]
}

proc standard_cells {} {
    lmap inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set inst
    }
}

# the edge of the die that a pin stands on, by its shape
proc die_edge {pin_box} {
    lassign [rect [$::block getDieArea]] x0 y0 x1 y1
    lassign [lmap value [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] { um $value }] px0 py0 px1 py1
    if {$px0 <= $x0 + 0.01} { return west }
    if {$px1 >= $x1 - 0.01} { return east }
    if {$py1 >= $y1 - 0.01} { return north }
    if {$py0 <= $y0 + 0.01} { return south }
    return inside
}

proc pin_shapes {} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                lappend found [list [$bterm getName] $shape]
            }
        }
    }
    return $found
}

proc centre {shape} {
    list [um [expr {([$shape xMin] + [$shape xMax]) / 2}]] [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
}

# the side of an instance that its signal pins face
proc pin_face {inst} {
    lassign [box $inst] x0 y0 x1 y1
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        lappend xs [lindex [centre [$iterm getBBox]] 0]
    }
    set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    expr {$mean < ($x0 + $x1) / 2 ? "west" : "east"}
}

# scan chains
# a net's loads and its driver, through buffers and inverters (ports' buffers, repair buffers)
proc through_buffers {net} {
    set loads {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach wire $front {
            foreach bterm [$wire getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName]] }
            }
            foreach iterm [$wire getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
                set outputs [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
                if {[$master isBlock] || [is_flop $inst] || [llength $inputs] != 1 || [llength $outputs] != 1} {
                    lappend loads [list pin $iterm]
                } elseif {[[lindex $outputs 0] getNet] ne "NULL"} {
                    lappend next [[lindex $outputs 0] getNet]
                }
            }
        }
        set front $next
    }
    return $loads
}

proc scan_loads {net} {
    lmap load [through_buffers $net] {
        lassign $load kind value
        if {$kind eq "port"} {
            if {![string match scan_out* $value]} continue
            set load
        } elseif {[string match SDF* [[[$value getInst] getMaster] getName]] && [[$value getMTerm] getName] eq "SI"} {
            list flop [$value getInst]
        } elseif {[[[$value getInst] getMaster] isBlock] && [string match scan_in* [[$value getMTerm] getName]]} {
            list block $value
        } else continue
    }
}

# follows scan_in to scan_out; returns the flops in order and the end, or an error text
proc trace_chain {in_port} {
    set net [[$::block findBTerm $in_port] getNet]
    set flops {}
    set seen [dict create]
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            return [list $flops "[llength $loads] scan loads after [llength $flops] flops"]
        }
        lassign [lindex $loads 0] kind value
        switch $kind {
            port { return [list $flops [list port $value]] }
            block { return [list $flops [list block $value]] }
        }
        if {[dict exists $seen [$value getName]]} {
            return [list $flops "a loop at [$value getName]"]
        }
        dict set seen [$value getName] 1
        lappend flops $value
        set net [[$value findITerm QN] getNet]
        if {$net eq "NULL"} {
            return [list $flops "[$value getName] drives nothing"]
        }
    }
}

# the slice pin that a top port reaches, or the port that a slice pin reaches
proc chain_end_name {end} {
    lassign $end kind value
    switch $kind {
        port { return $value }
        block { return "[[$value getInst] getName]/[[$value getMTerm] getName]" }
        default { return $end }
    }
}

proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        if {[llength $drivers] != 1} break
        set inst [[lindex $drivers 0] getInst]
        set source [$inst findITerm CLK]
        if {$source eq "NULL"} {
            set source [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
        }
        set net [$source getNet]
    }
    return unknown
}

# a flop whose data comes through buffers from an asynchronous port or a flop of another clock
proc receives_crossing {flop} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] in {rst_n ring_rst_n}}]
        }
        set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        if {[llength $drivers] != 1} { return 0 }
        set inst [[lindex $drivers 0] getInst]
        if {[is_flop $inst]} {
            return [expr {[clock_port $inst] ne [clock_port $flop]}]
        }
        set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $inputs] != 1} { return 0 }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

proc check_chains {chains} {
    set covered [dict create]
    set lengths {}
    dict for {in_port wanted} $chains {
        lassign $wanted out_port clock
        lassign [trace_chain $in_port] flops end
        set name [chain_end_name $end]
        record chains "$in_port end" $name $out_port [expr {$name eq $out_port}]
        if {$clock ne ""} {
            set strays [lmap flop $flops { if {[clock_port $flop] eq $clock} continue; $flop getName }]
            record chains "$in_port domain" "[llength $strays] flops off $clock" "0" [expr {![llength $strays]}]
            if {[llength $flops]} {
                set last [lindex $flops end]
                record chains "$in_port last flop" [$last getName] "no crossing receiver" [expr {![receives_crossing $last]}]
            }
            lappend lengths [llength $flops]
        }
        foreach flop $flops {
            dict incr covered [$flop getName]
        }
    }
    set flops [lmap inst [$::block getInsts] { if {[is_flop $inst]} { set inst } else continue }]
    set outside [lmap flop $flops { if {[dict exists $covered [$flop getName]]} continue; $flop getName }]
    record chains "flops in no chain" [llength $outside] 0 [expr {![llength $outside]}]
    set twice [lmap {name count} $covered { if {$count > 1} { set name } else continue }]
    record chains "flops in two chains" [llength $twice] 0 [expr {![llength $twice]}]
    set plain [lmap inst [$::block getInsts] { if {[string match DFF* [[$inst getMaster] getName]]} { $inst getName } else continue }]
    record chains "flops without scan" [llength $plain] 0 [expr {![llength $plain]}]
    return $lengths
}

# routing layers
proc top_layer {range} {
    layer_number [lindex [split $range -] end]
}

proc signal_pin_layers {} {
    set highest 0
    foreach entry [pin_shapes] {
        set highest [expr {max($highest, [layer_number [[[lindex $entry 1] getTechLayer] getName]])}]
    }
    return $highest
}

proc signal_wire_layers {} {
    set highest 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
                set highest [expr {max($highest, [layer_number [$layer getName]])}]
            }
        }
    }
    return $highest
}

proc supply_shapes {} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    lappend found [list [$net getName] via [rect $shape]]
                } else {
                    lappend found [list [$net getName] [[$shape getTechLayer] getName] [rect $shape]]
                }
            }
        }
    }
    return $found
}

lassign [rect [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die [rect [$block getDieArea]]
set core [rect [$block getCoreArea]]

if {$level eq "slice_start"} {
    # utilization at the start: cells with their scan twins and the way memories over the core, before
    # taps, buffers and repairs add to it
    set used 0.0
    foreach inst [$block getInsts] {
        if {[is_physical $inst]} continue
        set used [expr {$used + [area [box $inst]]}]
    }
    set utilization [expr {100.0 * $used / [area $core]}]
    record utilization "slice start, cells and memories over the core" [format %.1f%% $utilization] "52% +-2" \
        [expr {abs($utilization - 52.0) <= 2.0}]
}

if {$level eq "slice"} {
    # pin sides: fabric and scan ports west, spine ports east, clock and reset at the spine
    set sides [dict create]
    foreach entry [pin_shapes] {
        lassign $entry name shape
        set edge [die_edge $shape]
        if {[string match fab_* $name] || [string match scan_* $name]} {
            set wanted west
        } elseif {[string match sp_* $name] || $name in {clk rst_n}} {
            set wanted east
        } else {
            set wanted "west or east"
        }
        dict lappend sides $wanted $edge
        if {$edge ni $wanted} {
            record "pin sides" $name $edge $wanted 0
        }
    }
    dict for {wanted edges} $sides {
        set wrong [llength [lmap edge $edges { if {$edge in $wanted} continue; set edge }]]
        record "pin sides" "ports for the $wanted edge" "[llength $edges] placed, $wrong elsewhere" "all $wanted" [expr {!$wrong}]
    }

    # memory columns: the transmit ways in one column facing west, the receive ways in another facing east
    set ways [macros fakeregfile_64x64]
    record "macro orientation" "way memories" [llength $ways] 8 [expr {[llength $ways] == 8}]
    foreach {side pattern face} {transmit u_tx_compress.* west receive u_rx_decode.* east} {
        set column [lmap way $ways { if {[string match $pattern [$way getName]]} { set way } else continue }]
        set xs [lsort -unique -real [lmap way $column { lindex [box $way] 0 }]]
        record "macro orientation" "$side ways in one column" "[llength $column] ways at [llength $xs] x" "4 at 1 x" \
            [expr {[llength $column] == 4 && [llength $xs] == 1}]
        set faces [lsort -unique [lmap way $column { pin_face $way }]]
        record "macro orientation" "$side ways' pins" $faces $face [expr {$faces eq $face}]
    }

    # keep-outs: no row, and on a legal placement no cell, within the memories' halo
    set halo 2.16
    set rows_in 0
    foreach row [$block getRows] {
        foreach way $ways {
            if {[overlap [box $row] [grow [box $way] [expr {$halo - 0.01}]]] > 0} { incr rows_in }
        }
    }
    record "keep-outs" "rows in a memory halo of $halo um" $rows_in 0 [expr {!$rows_in}]
    if {$legal} {
        set intruders 0
        foreach inst [standard_cells] {
            foreach way $ways {
                if {[overlap [box $inst] [grow [box $way] [expr {$halo - 0.01}]]] > 0} { incr intruders }
            }
        }
        record "keep-outs" "cells in a memory halo of $halo um" $intruders 0 [expr {!$intruders}]
    }

    # scan: eight chains from scan_in to scan_out
    set chains [dict create]
    for {set index 0} {$index < 8} {incr index} {
        dict set chains "scan_in\[$index\]" [list "scan_out\[$index\]" clk]
    }
    set lengths [check_chains $chains]
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    record chains "length spread of the eight" $spread "at most 1% of the longest" \
        [expr {$spread <= 0.01 * [tcl::mathfunc::max {*}$lengths]}]

    # routing layers: the flow's setting, the pins and the wires stop at M5, and so do the supply pins
    set setting [top_layer $::env(CHECK_SLICE_LAYERS)]
    record "routing layers" "slice signal layers in the flow" $::env(CHECK_SLICE_LAYERS) "up to M5" [expr {$setting == 5}]
    record "routing layers" "highest signal pin" M[signal_pin_layers] "M5 or lower" [expr {[signal_pin_layers] <= 5}]
    set highest [signal_wire_layers]
    record "routing layers" "highest signal wire" [expr {$highest ? "M$highest" : "none yet"}] "M5 or lower" [expr {$highest <= 5}]
    set supply_layers [lsort -unique [lmap shape [supply_shapes] { if {[lindex $shape 1] eq "via"} continue; lindex $shape 1 }]]
    set above [lmap layer $supply_layers { if {[layer_number $layer] <= 5} continue; set layer }]
    record "routing layers" "supply layers" $supply_layers "M5 or lower" [expr {![llength $above]}]
}

if {$level eq "top"} {
    set slices [dict create]
    foreach inst [macros mel_slice] {
        dict set slices [$inst getName] $inst
    }
    record "macro orientation" "slices" [lsort [dict keys $slices]] "u_slice0 to u_slice3" \
        [expr {[lsort [dict keys $slices]] eq {u_slice0 u_slice1 u_slice2 u_slice3}}]
    foreach {name orient} {u_slice0 MY u_slice1 R0 u_slice2 MX u_slice3 R0} {
        set found [[dict get $slices $name] getOrient]
        record "macro orientation" $name $found "$orient ([dict get {MY FN R0 N MX FS} $orient])" [expr {$found eq $orient}]
    }
    foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
        set $name [box [dict get $slices $name]]
    }
    record "macro orientation" "u_slice1 to u_slice3 in one column" \
        [format "x %.2f %.2f %.2f" [lindex $u_slice1 0] [lindex $u_slice2 0] [lindex $u_slice3 0]] "one x" \
        [expr {[near [lindex $u_slice1 0] [lindex $u_slice2 0] 0.01] && [near [lindex $u_slice1 0] [lindex $u_slice3 0] 0.01]}]
    record "macro orientation" "u_slice0 level with u_slice1" \
        [format "y %.2f %.2f" [lindex $u_slice0 1] [lindex $u_slice1 1]] "one y" [expr {[near [lindex $u_slice0 1] [lindex $u_slice1 1] 0.01]}]

    # the notch: the one hard placement blockage, at the southeast corner, under u_slice0 and east of the spine
    source $::env(CHECK_SETTINGS)
    set hard [lmap blockage [$block getBlockages] { if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue; set blockage }]
    record "keep-outs" "hard placement blockages" [llength $hard] 1 [expr {[llength $hard] == 1}]
    set notch [box [lindex $hard 0]]
    lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
    set corner_ok [expr {[near $notch_x1 $die_x1 0.01] && [near $notch_y0 $die_y0 0.01]}]
    record "keep-outs" "notch at the southeast corner" [format "%.2f %.2f %.2f %.2f" {*}$notch] "the die's corner" $corner_ok
    set share [expr {100.0 * [area $notch] / [area $die]}]
    record outline "notch share of the box" [format %.1f%% $share] "24% to 28.5%" [expr {$share >= 24.0 && $share <= 28.5}]
    record outline "notch west edge at u_slice0's west edge" [format %.2f $notch_x0] [format %.2f [lindex $u_slice0 0]] \
        [expr {[near $notch_x0 [lindex $u_slice0 0] 0.1]}]

    # obstructions on every routing and cut layer, standing off the two inner edges by a spacing at most
    foreach layer [$tech getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} continue
        set cover 0.0
        foreach obstruction [$block getObstructions] {
            if {[[[$obstruction getBBox] getTechLayer] getName] ne [$layer getName]} continue
            set cover [expr {$cover + [overlap [box $obstruction] $notch]}]
        }
        set inner [area [list [expr {$notch_x0 + 0.5}] $notch_y0 $notch_x1 [expr {$notch_y1 - 0.5}]]]
        dict lappend obstructed [expr {$cover >= $inner - 0.01 ? "covered" : "open"}] [$layer getName]
    }
    set open [expr {[dict exists $obstructed open] ? [dict get $obstructed open] : {}}]
    record "keep-outs" "notch obstructed on every routing and cut layer" "open on [llength $open]: $open" "none open" \
        [expr {![llength $open]}]

    set macros_in [lmap inst [dict values $slices] { if {[overlap [box $inst] $notch] > 0} { $inst getName } else continue }]
    record "keep-outs" "slices in the notch" [llength $macros_in] 0 [expr {![llength $macros_in]}]
    if {$legal} {
        set inside_notch [lmap inst [standard_cells] { if {[overlap [box $inst] $notch] > 0} { $inst getName } else continue }]
        record "keep-outs" "cells in the notch" [llength $inside_notch] 0 [expr {![llength $inside_notch]}]
    }
    set rows_in [lmap row [$block getRows] { if {[overlap [box $row] $notch] > 0} { $row getName } else continue }]
    record "keep-outs" "rows in the notch" [llength $rows_in] 0 [expr {![llength $rows_in]}]
    set grid_in [lmap shape [supply_shapes] { if {[overlap [lindex $shape 2] $notch] > 0} { set shape } else continue }]
    record "keep-outs" "grid shapes in the notch" [llength $grid_in] 0 [expr {![llength $grid_in]}]

    # keep-outs round the slices: no row, and on a legal placement no cell, nearer than the row halo
    set rows_near 0
    foreach row [$block getRows] {
        foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
            if {[overlap [box $row] [grow [set $name] [expr {$top_slice_halo - 0.01}]]] > 0} { incr rows_near }
        }
    }
    record "keep-outs" "rows within $top_slice_halo um of a slice" $rows_near 0 [expr {!$rows_near}]
    if {$legal} {
        set intruders 0
        foreach inst [standard_cells] {
            foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
                if {[overlap [box $inst] [grow [set $name] [expr {$top_slice_halo - 0.01}]]] > 0} { incr intruders }
            }
        }
        record "keep-outs" "cells within $top_slice_halo um of a slice" $intruders 0 [expr {!$intruders}]
    }

    # utilization over the L, whose area is the box less the notch
    set l_area [expr {[area $die] - [area $notch]}]
    set macro_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro_area [expr {$macro_area + [area [box $inst]]}]
        } else {
            set cell_area [expr {$cell_area + [area [box $inst]]}]
        }
    }
    set utilization [expr {100.0 * ($macro_area + $cell_area) / $l_area}]
    record utilization "top, cells and slices over the L of [format %.0f $l_area] um2" [format %.1f%% $utilization] \
        "at most 80%" [expr {$utilization <= 80.0}]
    set free [expr {$l_area - $macro_area}]
    set density [expr {100.0 * $cell_area / $free}]
    record utilization "top's cells over the L less the slices" [format %.1f%% $density] \
        "at most [format %.0f [expr {100 * $top_density}]]%, the placement's target" [expr {$density <= 100 * $top_density}]

    # channels and margins
    set gaps [dict create \
        "u_slice1 to u_slice2" [expr {[lindex $u_slice1 1] - [lindex $u_slice2 3]}] \
        "u_slice2 to u_slice3" [expr {[lindex $u_slice2 1] - [lindex $u_slice3 3]}] \
        "notch to u_slice0" [expr {[lindex $u_slice0 1] - $notch_y1}] \
        "u_slice0 to the east edge" [expr {$die_x1 - [lindex $u_slice0 2]}]]
    dict for {name gap} $gaps {
        record channels $name [format "%.2f um" $gap] "at most 12 um" [expr {$gap > 0 && $gap <= 12.0}]
    }
    set spine_gap [expr {[lindex $u_slice0 0] - [lindex $u_slice1 2]}]
    set side_channel [expr {($spine_gap - $top_spine) / 2}]
    record channels "beside the spine, each side" [format "%.2f um" $side_channel] "at most 12 um" \
        [expr {$side_channel > 0 && $side_channel <= 12.0 && $top_channel <= 12.0}]
    record channels "spine" [format "%.2f um" [expr {$spine_gap - 2 * $top_channel}]] "about 30 um" \
        [expr {[near [expr {$spine_gap - 2 * $top_channel}] 30.0 3.0]}]
    foreach {name margin} [list west [expr {[lindex $u_slice1 0] - $die_x0}] north [expr {$die_y1 - [lindex $u_slice1 3]}]] {
        record channels "$name margin" [format "%.2f um" $margin] "8 to 12 um" [expr {$margin >= 8.0 && $margin <= 12.0}]
    }

    # pin sides, per the pin plan
    proc top_pin_place {name shape} {
        upvar notch_x0 notch_x0 notch_y1 notch_y1
        lassign [centre $shape] x y
        set edge [die_edge $shape]
        if {$edge eq "inside"} {
            if {[near $x $notch_x0 0.5] && $y <= $notch_y1} { set edge notch_west }
            if {[near $y $notch_y1 0.5] && $x >= $notch_x0} { set edge notch_north }
        }
        list $edge $x $y
    }
    set corner_reach 60.0
    set misplaced [dict create]
    set counted [dict create]
    foreach entry [pin_shapes] {
        lassign $entry name shape
        lassign [top_pin_place $name $shape] edge x y
        set slice ""
        if {[regexp {^fab(\d)_} $name -> slice]} {
        } elseif {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> bit] && $bit < 32} {
            set slice [expr {$bit / 8}]
        }
        if {$slice ne ""} {
            lassign [set u_slice$slice] sx0 sy0 sx1 sy1
            if {$slice == 0} {
                set group "u_slice0 ports, north edge above it"
                set ok [expr {$edge eq "north" && $x >= $sx0 && $x <= $die_x1}]
            } else {
                set group "u_slice$slice ports, west edge beside it"
                set ok [expr {$edge eq "west" && $y >= $sy0 && $y <= $sy1}]
            }
        } elseif {[string match dl_tx_* $name]} {
            set group "data-link transmit, notch north edge near the corner"
            set ok [expr {$edge eq "notch_north" && $x - $notch_x0 <= $corner_reach}]
        } elseif {[string match dl_rx_* $name] || $name in {clk rst_n}} {
            set group "data-link receive and clk, notch west edge near the corner"
            set ok [expr {$edge eq "notch_west" && $notch_y1 - $y <= $corner_reach}]
        } else {
            set group "ring and test ports, north edge at the spine"
            set ok [expr {$edge eq "north" && $x >= [lindex $u_slice1 2] && $x <= [lindex $u_slice0 0]}]
        }
        dict incr counted $group
        if {!$ok} {
            dict lappend misplaced $group "$name ($edge [format %.1f $x] [format %.1f $y])"
        }
    }
    dict for {group count} $counted {
        set wrong [expr {[dict exists $misplaced $group] ? [dict get $misplaced $group] : {}}]
        record "pin sides" $group "$count ports, [llength $wrong] elsewhere [lrange $wrong 0 2]" "all in place" \
            [expr {![llength $wrong]}]
    }

    # scan: the slices' chains pass through scan_in and scan_out 0 to 31, the top's core flops stand in
    # three chains and the ring domain's in one
    set chains [dict create]
    for {set bit 0} {$bit < 32} {incr bit} {
        set slice [expr {$bit / 8}]
        set pin [expr {$bit % 8}]
        dict set chains "scan_in\[$bit\]" [list "u_slice$slice/scan_in\[$pin\]" ""]
    }
    foreach bit {32 33 34} {
        dict set chains "scan_in\[$bit\]" [list "scan_out\[$bit\]" clk]
    }
    dict set chains "scan_in\[35\]" [list "scan_out\[35\]" ring_clk]
    set lengths [check_chains $chains]
    set core_lengths [lrange $lengths 0 2]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    record chains "length spread of the three core chains" $spread "at most 1% of the longest" \
        [expr {$spread <= 0.01 * [tcl::mathfunc::max {*}$core_lengths]}]
    foreach slice {0 1 2 3} {
        for {set pin 0} {$pin < 8} {incr pin} {
            set iterm [[dict get $slices u_slice$slice] findITerm "scan_out\[$pin\]"]
            set ends [lmap load [through_buffers [$iterm getNet]] { lassign $load kind value; if {$kind eq "port"} { set value } else continue }]
            set wanted "scan_out\[[expr {8 * $slice + $pin}]\]"
            set ok [expr {[llength $ends] == 1 && [lindex $ends 0] eq $wanted}]
            if {!$ok} {
                record chains "u_slice$slice/scan_out\[$pin\]" [join $ends] $wanted 0
            }
            dict lappend passed u_slice$slice $ok
        }
    }
    dict for {slice oks} $passed {
        set bad [llength [lsearch -all $oks 0]]
        record chains "$slice scan outputs to their ports" "[expr {8 - $bad}] of 8" "8 of 8" [expr {!$bad}]
    }

    # routing layers: the flow's setting, the pins and wires stop at M7, the grid runs on M8 and M9
    set setting [top_layer $::env(CHECK_TOP_LAYERS)]
    record "routing layers" "top signal layers in the flow" $::env(CHECK_TOP_LAYERS) "up to M7" [expr {$setting == 7}]
    record "routing layers" "highest signal pin" M[signal_pin_layers] "M7 or lower" [expr {[signal_pin_layers] <= 7}]
    set highest [signal_wire_layers]
    record "routing layers" "highest signal wire" [expr {$highest ? "M$highest" : "none yet"}] "M7 or lower" [expr {$highest <= 7}]
    foreach net {VDD VSS} {
        set layers [lsort -unique [lmap shape [supply_shapes] {
            lassign $shape name layer
            if {$name ne $net || $layer eq "via" || [layer_number $layer] < 8} continue
            set layer
        }]]
        record "routing layers" "$net mesh layers" $layers "M8 M9" [expr {$layers eq {M8 M9}}]
    }
}

# report
set out [open $::env(CHECK_REPORT) w]
puts $out "level\tcheck\titem\tvalue\tlimit\tverdict"
set failed 0
foreach result $results {
    lassign $result check item value limit verdict
    puts $out [join [list $level $check $item $value $limit $verdict] "\t"]
    puts [format "%s %s: %s: %s (%s)" $verdict $check $item $value $limit]
    if {$verdict eq "FAIL"} { incr failed }
}
close $out
if {![llength $results]} {
    puts "floorplan check $level: no checks ran"
    exit 1
}
puts "floorplan check $level: [expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
