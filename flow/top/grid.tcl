source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/pins.tcl
source $::env(FLOW_COMMON)/top_design.tcl
source flow/top/settings.tcl

open_top_stage
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails under the top's own cells, narrow M5 straps that tie them, and the mesh on M8 and M9 above
# signals stop at M7, so both mesh layers carry power alone; the notch's obstruction keeps every layer out of it
# the M5 straps stand under the M9 straps, because M8 runs with the rails and can't take vias from them
lassign $top_grid_layers lower_layer upper_layer
set strap_spacing [expr {$top_strap_pitch / 2 - $top_strap_width}]
define_pdn_grid -name top -voltage_domains CORE -pins $upper_layer -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $top_rail_strap_width -spacing [expr {$top_strap_pitch / 2 - $top_rail_strap_width}] \
    -pitch $top_strap_pitch -offset [expr {$top_m9_offset + ($top_strap_width - $top_rail_strap_width) / 2}]
add_pdn_stripe -grid top -layer $lower_layer -width $top_strap_width -spacing $strap_spacing \
    -pitch $top_strap_pitch -offset $top_m8_offset
add_pdn_stripe -grid top -layer $upper_layer -width $top_strap_width -spacing $strap_spacing \
    -pitch $top_strap_pitch -offset $top_m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# the kit's via arrays break the cut spacing rules at their default pitch, on V6 in the stacks from M5
# to M8 and on V8; the stacks down to M5 keep to four cuts, so that their landings on M6 and M7 close few
# signal tracks
add_pdn_connect -grid top -layers [list M5 $lower_layer] -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid top -layers [list $lower_layer $upper_layer] -cut_pitch 0.114

# via stacks from the M8 straps down to each slice's M5 supply straps
define_pdn_grid -name slices -macro -cells mel_slice -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers [list M5 $lower_layer] -cut_pitch 0.078 -max_rows 4

pdngen -failed_via_report [stage_report grid_failed_vias.rpt]
global_connect
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [stage_report grid_$net.rpt]
}

# bumps
# a square array over the L at top_bump_pitch, power and ground alternating like a checkerboard; a bump
# feeds the grid on the top mesh layer at each strap of its net under its pad, at the pad's middle and a
# quarter of its size either side, since the pad meets the strap along its whole length
proc straps {net_name layer_name} {
    set found {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
            lappend found [list [to_um [$wire xMin]] [to_um [$wire yMin]] [to_um [$wire xMax]] [to_um [$wire yMax]]]
        }
    }
    return $found
}

set die [$block getDieArea]
set die_width [to_um [$die xMax]]
set die_height [to_um [$die yMax]]
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1

set half [expr {$top_bump_size / 2}]
set sources [dict create VDD {} VSS {}]
set bumps {}
# the array is anchored at the notch's inner corner, with a column just west of the notch and a row just above
# it; centred on the die, it left the corner by the arbiter and the clock root 40 um from its nearest bumps
set anchor_x [expr {$notch_x0 - $half - $top_bump_margin}]
set anchor_y [expr {$notch_y1 + $half + $top_bump_margin}]
set start_x [expr {$anchor_x - floor(($anchor_x - $half) / $top_bump_pitch) * $top_bump_pitch}]
set start_y [expr {$anchor_y - floor(($anchor_y - $half) / $top_bump_pitch) * $top_bump_pitch}]
set columns [expr {int(($die_width - $half - $start_x) / $top_bump_pitch) + 1}]
set rows [expr {int(($die_height - $half - $start_y) / $top_bump_pitch) + 1}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$start_x + $column * $top_bump_pitch}]
        set y [expr {$start_y + $row * $top_bump_pitch}]
        if {$x + $half > $notch_x0 && $y - $half < $notch_y1} continue
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set points {}
        foreach strap [straps $net $upper_layer] {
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
set file [open [stage_report bumps.tsv] w]
puts $file "net\tx_um\ty_um\tfeed_points"
foreach bump $bumps {
    puts $file [join $bump "\t"]
}
close $file
set file [open [stage_report power_sources.toml] w]
puts $file "\[power\]"
dict for {net points} $sources {
    set items [lmap point $points { format {["%s", %s, %s]} {*}$point }]
    puts $file "sources.$net = \[[join $items {, }]\]"
}
close $file
puts "bumps: [llength $bumps] at $top_bump_pitch um, [dict size $sources] nets, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"

save_stage
