# the top's power grid and bump array, shared by the grid stage and the grid trials on a routed top

proc define_top_grid {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    # rails under the top's own cells, narrow M5 straps that tie them, and the mesh on M8 and M9 above
    # signals stop at M7, so both mesh layers carry power alone; the notch's obstruction keeps every layer out of it
    # the M5 straps stand under the M9 straps, because M8 runs with the rails and can't take vias from them
    lassign $::top_grid_layers lower_layer upper_layer
    set pitch $::top_strap_pitch
    set width $::top_strap_width
    set spacing [expr {$pitch / 2 - $width}]
    define_pdn_grid -name top -voltage_domains CORE -pins $upper_layer -starts_with POWER
    add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid top -layer M5 -width $::top_rail_strap_width \
        -spacing [expr {$pitch / 2 - $::top_rail_strap_width}] -pitch $pitch \
        -offset [expr {$::top_m9_offset + ($width - $::top_rail_strap_width) / 2}]
    add_pdn_stripe -grid top -layer $lower_layer -width $width -spacing $spacing -pitch $pitch -offset $::top_m8_offset
    add_pdn_stripe -grid top -layer $upper_layer -width $width -spacing $spacing -pitch $pitch -offset $::top_m9_offset
    add_pdn_connect -grid top -layers {M1 M2}
    add_pdn_connect -grid top -layers {M2 M5}

    # the kit's via arrays break the cut spacing rules at their default pitch, on V6 in the stacks from M5
    # to M8 and on V8; the stacks down to M5 keep to four cuts, so that their landings on M6 and M7 close few
    # signal tracks
    add_pdn_connect -grid top -layers [list M5 $lower_layer] -cut_pitch 0.078 -max_rows 4
    add_pdn_connect -grid top -layers [list $lower_layer $upper_layer] -cut_pitch 0.114

    # slices
    # each slice draws about 100 mA a rail through its M5 straps; a pair of M6 straps at the slice's middle row
    # (the row that holds the middle of every strap) ties each strap there with two columns of cuts, and M7
    # risers of each net carry that row up to the mesh
    define_pdn_grid -name slices -macro -cells mel_slice -voltage_domains CORE -grid_over_pg_pins -halo 0
    set master [[ord::get_db] findMaster mel_slice]
    set middle [expr {[to_um [$master getHeight]] / 2}]
    set half_pitch [expr {$::top_slice_middle_width + $::top_slice_middle_gap}]
    set pairs $::top_slice_middle_pairs
    add_pdn_stripe -grid slices -layer M6 -width $::top_slice_middle_width -spacing $::top_slice_middle_gap \
        -pitch [expr {2 * $half_pitch}] -offset [expr {$middle - $half_pitch * ($pairs - 0.5)}] \
        -starts_with [expr {$pairs % 2 ? "POWER" : "GROUND"}] -number_of_straps $pairs
    foreach offset $::top_slice_riser_offsets {
        add_pdn_stripe -grid slices -layer M7 -width $::top_slice_riser_width -spacing $::top_slice_riser_spacing \
            -pitch $::top_slice_riser_pitch -offset $offset -starts_with POWER
    }
    add_pdn_connect -grid slices -layers {M5 M6} -cut_pitch {0.058 0.078}
    add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid slices -layers [list M7 $lower_layer] -cut_pitch 0.078
    if {$::top_slice_stack_rows} {
        add_pdn_connect -grid slices -layers [list M5 $lower_layer] -cut_pitch 0.078 -max_rows $::top_slice_stack_rows
    } else {
        add_pdn_connect -grid slices -layers [list M5 $lower_layer] -cut_pitch 0.078
    }
}

# straps of one net on one layer, as boxes in um
proc supply_straps {net_name layer_name} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
            lappend found [list [to_um [$wire xMin]] [to_um [$wire yMin]] [to_um [$wire xMax]] [to_um [$wire yMax]]]
        }
    }
    return $found
}

# bumps
# a square array over the L at top_bump_pitch, power and ground alternating like a checkerboard; a bump
# feeds the grid on the top mesh layer at each strap of its net under its pad, at the pad's middle and a
# quarter of its size either side, since the pad meets the strap along its whole length
proc place_bumps {bump_file sources_file} {
    set block [ord::get_db_block]
    set upper_layer [lindex $::top_grid_layers 1]
    set die [$block getDieArea]
    set die_width [to_um [$die xMax]]
    set die_height [to_um [$die yMax]]
    lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1

    set half [expr {$::top_bump_size / 2}]
    set bump_pitch $::top_bump_pitch
    set sources [dict create VDD {} VSS {}]
    set bumps {}
    # the array is anchored at the notch's inner corner, with a column just west of the notch and a row just
    # above it; centred on the die, it left the corner by the arbiter and the clock root 40 um from its nearest
    # bumps
    set anchor_x [expr {$notch_x0 - $half - $::top_bump_margin}]
    set anchor_y [expr {$notch_y1 + $half + $::top_bump_margin}]
    set start_x [expr {$anchor_x - floor(($anchor_x - $half) / $bump_pitch) * $bump_pitch}]
    set start_y [expr {$anchor_y - floor(($anchor_y - $half) / $bump_pitch) * $bump_pitch}]
    set columns [expr {int(($die_width - $half - $start_x) / $bump_pitch) + 1}]
    set rows [expr {int(($die_height - $half - $start_y) / $bump_pitch) + 1}]
    set straps [dict create VDD [supply_straps VDD $upper_layer] VSS [supply_straps VSS $upper_layer]]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$start_x + $column * $bump_pitch}]
            set y [expr {$start_y + $row * $bump_pitch}]
            if {$x + $half > $notch_x0 && $y - $half < $notch_y1} continue
            set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
            set points {}
            foreach strap [dict get $straps $net] {
                lassign $strap x0 y0 x1 y1
                set centre [expr {($x0 + $x1) / 2}]
                if {abs($centre - $x) > $half || $y < $y0 || $y > $y1} continue
                foreach along [list [expr {$y - $half / 2}] $y [expr {$y + $half / 2}]] {
                    if {$along < $y0 || $along > $y1} continue
                    lappend points [list $upper_layer [format %.3f $centre] [format %.3f $along]]
                }
            }
            if {![llength $points]} {
                error "bump at $x $y has no $net strap under it"
            }
            dict lappend sources $net {*}$points
            lappend bumps [list $net [format %.3f $x] [format %.3f $y] [llength $points]]
        }
    }

    # bump list, and the feed points in the form of the sign-off configuration's power table
    set file [open $bump_file w]
    puts $file "net\tx_um\ty_um\tfeed_points"
    foreach bump $bumps {
        puts $file [join $bump "\t"]
    }
    close $file
    set file [open $sources_file w]
    puts $file "\[power\]"
    dict for {net points} $sources {
        set items [lmap point $points { format {["%s", %s, %s]} {*}$point }]
        puts $file "sources.$net = \[[join $items {, }]\]"
    }
    close $file
    puts "bumps: [llength $bumps] at $bump_pitch um, [dict size $sources] nets,\
        [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"
}

# the risers run on past the slice's edge to the next mesh strap, where their vias land on the core grid's own
# stacks and break the cut spacing; each riser is cut back to its slice, and loses every via that crosses the
# slice's edge, since the mesh straps inside the slice reach it
proc trim_slice_risers {} {
    set block [ord::get_db_block]
    set riser_width [to_dbu $::top_slice_riser_width]
    set slices [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "mel_slice"} continue
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set trimmed 0
    set removed 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            set risers {}
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
                if {[$wire xMax] - [$wire xMin] != $riser_width} continue
                foreach slice $slices {
                    lassign $slice x0 y0 x1 y1
                    if {[$wire xMin] < $x0 || [$wire xMax] > $x1} continue
                    if {[$wire yMin] > $y1 || [$wire yMax] < $y0} continue
                    lappend risers [list $wire $slice]
                    break
                }
            }
            foreach riser $risers {
                lassign $riser wire slice
                lassign $slice x0 y0 x1 y1
                set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                if {[lindex $box 1] >= $y0 && [lindex $box 3] <= $y1} continue
                foreach via [$swire getWires] {
                    if {![$via isVia]} continue
                    set via_x [expr {([$via xMin] + [$via xMax]) / 2}]
                    if {$via_x < [lindex $box 0] || $via_x > [lindex $box 2]} continue
                    if {[$via yMax] < [lindex $box 1] || [$via yMin] > [lindex $box 3]} continue
                    if {[$via yMin] >= $y0 && [$via yMax] <= $y1} continue
                    if {[$via xMax] - [$via xMin] < $riser_width} continue
                    odb::dbSBox_destroy $via
                    incr removed
                }
                odb::dbSBox_create $swire [$wire getTechLayer] [lindex $box 0] [expr {max([lindex $box 1], $y0)}] \
                    [lindex $box 2] [expr {min([lindex $box 3], $y1)}] STRIPE
                odb::dbSBox_destroy $wire
                incr trimmed
            }
        }
    }
    puts "slice risers: $trimmed cut back to their slices, $removed vias across the slices' edges removed"
}
