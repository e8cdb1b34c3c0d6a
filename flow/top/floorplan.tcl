source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/pins.tcl
source $::env(FLOW_COMMON)/top_design.tcl
source flow/top/settings.tcl

read_top_views
read_verilog $::env(STAGE_NETLIST)
link_design mel_top
read_sdc $::env(STAGE_SDC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# outline from the slice's size
# x: west margin, slice column, channel, spine, channel, u_slice0, channel east of it
# y: south margin, three slices with a channel between each, north margin
proc snap {value step} {
    set unit [to_dbu $step]
    to_um [expr {round([to_dbu $value] / double($unit)) * $unit}]
}

set slice_master [[ord::get_db] findMaster mel_slice]
set slice_width [to_um [$slice_master getWidth]]
set slice_height [to_um [$slice_master getHeight]]
set site_width 0.054
set row_height 0.270

set column_x [snap $top_margin_west $site_width]
set spine_x [snap [expr {$column_x + $slice_width + $top_channel}] $site_width]
set east_x [snap [expr {$spine_x + $top_spine + $top_channel}] $site_width]
set die_width [snap [expr {$east_x + $slice_width + $top_channel}] [expr {2 * $site_width}]]
set lower_y [snap $top_margin_south $row_height]
set middle_y [snap [expr {$lower_y + $slice_height + $top_channel}] $row_height]
set upper_y [snap [expr {$middle_y + $slice_height + $top_channel}] $row_height]
set die_height [snap [expr {$upper_y + $slice_height + $top_margin_north}] [expr {2 * $row_height}]]
# the notch's north edge stands half a row below a row edge, so that the rails along that edge stay out of it
set notch_top [expr {[snap [expr {$middle_y + $slice_height}] $row_height] - $row_height / 2}]

set notch_area [expr {($die_width - $east_x) * $notch_top}]
set box_area [expr {$die_width * $die_height}]
puts [format "outline: box %.2f x %.2f um, notch %.2f x %.2f um (%.1f%% of the box), L %.0f um2" \
    $die_width $die_height [expr {$die_width - $east_x}] $notch_top [expr {100.0 * $notch_area / $box_area}] \
    [expr {$box_area - $notch_area}]]

initialize_floorplan -site $top_site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $top_core_inset $top_core_inset [expr {$die_width - $top_core_inset}] [expr {$die_height - $top_core_inset}]]
source $::env(KIT_PLATFORM)/openRoad/make_tracks.tcl
set_kit_rules

# notch for the data-link and FEC block
# a hard placement blockage, and an obstruction on every routing and cut layer, so that neither cells,
# wires nor the grid enter it; the obstruction stands a spacing back from the two inner edges, where the
# data-link pins abut it
create_blockage -region [list $east_x 0 $die_width $notch_top]
set clearance $top_notch_clearance
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer [to_dbu [expr {$east_x + $clearance}]] 0 \
            [to_dbu $die_width] [to_dbu [expr {$notch_top - $clearance}]]
    }
}

# rows inside the notch, and the two rows just above it, are cut back to its west edge; the grid can't drop
# vias onto rails that close to the obstruction, so cells there were fed along the rails from the spine
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [to_dbu [expr {$notch_top + $top_notch_row_gap}]] || [$box xMax] <= [to_dbu $east_x]} continue
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {([to_dbu $east_x] - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# slices
# u_slice1 and u_slice0 mirror each other about the spine, u_slice2 and u_slice3 about the channel between them
set slice_place [dict create \
    u_slice1 [list $column_x $upper_y] \
    u_slice2 [list $column_x $middle_y] \
    u_slice3 [list $column_x $lower_y] \
    u_slice0 [list $east_x $upper_y]]
dict for {name orient} $top_slice_orient {
    place_macro -macro_name $name -location [dict get $slice_place $name] -orientation $orient
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    puts "$name [$inst getOrient] at [box_um [$inst getBBox]]"
}

tapcell -distance $top_tap_distance -tapcell_master $top_tap_cell -endcap_master $top_tap_cell \
    -halo_width_x $top_slice_halo -halo_width_y $top_slice_halo

# pins
# a pin's shape starts at its edge and reaches into the die; pins of a group stand two tracks apart
proc track_step {layer_name} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
    set layer [$::tech findLayer $layer_name]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    list [to_um $origin] [to_um $step]
}

proc on_track {layer_name value} {
    lassign [track_step $layer_name] origin step
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc put_pin {name layer_name edge position inward} {
    set layer [$::tech findLayer $layer_name]
    set width [to_um [$layer getWidth]]
    set length 0.3
    set position [on_track $layer_name $position]
    switch $inward {
        east  { set location [list [expr {$edge + $length / 2}] $position]; set size [list $length $width] }
        west  { set location [list [expr {$edge - $length / 2}] $position]; set size [list $length $width] }
        north { set location [list $position [expr {$edge + $length / 2}]]; set size [list $width $length] }
        south { set location [list $position [expr {$edge - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# a row of pins from a start along an edge, one step of the layer's tracks times top_pin_tracks apart
proc put_pin_row {names layer_name edge start direction inward} {
    lassign [track_step $layer_name] origin step
    set pitch [expr {$::top_pin_tracks * $step}]
    set position $start
    foreach name $names {
        put_pin $name $layer_name $edge $position $inward
        set position [expr {$position + $direction * $pitch}]
    }
    return $position
}

proc ports {pattern} {
    return [lsort -dictionary [lmap port [$::block getBTerms] {
        if {![regexp "^${pattern}\$" [$port getName]]} continue
        $port getName
    }]]
}

# fabric and scan ports of each slice: every port whose net ends at one slice pin alone
set slice_ports [dict create]
foreach port [$block getBTerms] {
    set iterms [[$port getNet] getITerms]
    if {[llength $iterms] != 1} continue
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "mel_slice"} continue
    dict lappend slice_ports [$inst getName] [list [$port getName] {*}[centre_um [$iterm getBBox]]]
}

# u_slice1 to u_slice3: west edge, each on the track of the slice pin that it feeds
foreach name {u_slice1 u_slice2 u_slice3} {
    foreach entry [dict get $slice_ports $name] {
        lassign $entry port x y
        put_pin $port $top_pin_layer_vertical_edge 0 $y east
    }
}

# u_slice0: north edge above it, packed at the east end over the channel that carries its nets; its fabric
# pins face east, so the lowest one takes the eastmost place and the ribbon turns without crossing
set lower_first [lmap entry [lsort -real -increasing -index 2 [dict get $slice_ports u_slice0]] { lindex $entry 0 }]
put_pin_row $lower_first $top_pin_layer_horizontal_edge $die_height [expr {$die_width - $top_corner_gap}] -1 south

# data-link transmit: the notch's north edge, from its inner corner east
set transmit [list dl_tx_valid dl_tx_ready {*}[ports {dl_tx_data\[\d+\]}]]
put_pin_row $transmit $top_pin_layer_horizontal_edge $notch_top [expr {$east_x + $top_corner_gap}] 1 north

# data-link receive and the core clock and reset: the notch's west edge, from its inner corner south
# clk and rst_n stand first, four tracks clear of the data-link pins
set receive_control {dl_rx_valid dl_rx_hdr dl_rx_last dl_rx_verdict_valid dl_rx_verdict_good dl_rx_enable}
set receive [list {*}$receive_control {*}[ports {dl_rx_data\[\d+\]}]]
set below [put_pin_row {clk rst_n} $top_pin_layer_vertical_edge $east_x [expr {$notch_top - $top_corner_gap}] -1 west]
lassign [track_step $top_pin_layer_vertical_edge] origin step
put_pin_row $receive $top_pin_layer_vertical_edge $east_x [expr {$below - 2 * $step}] -1 west

# ring and test ports: the north edge at the spine, centred on it
set ring [list {*}[ports {ring_in_valid|ring_in_data\[\d+\]}] ring_clk ring_rst_n {*}[ports {ring_node_id\[\d+\]}] \
    {*}[ports {ring_out_valid|ring_out_data\[\d+\]}] scan_en \
    {*}[ports {scan_in\[3[2-5]\]}] {*}[ports {scan_out\[3[2-5]\]}]]
lassign [track_step $top_pin_layer_horizontal_edge] origin step
set ring_span [expr {[llength $ring] * $top_pin_tracks * $step}]
set ring_start [expr {$spine_x + ($top_spine - $ring_span) / 2}]
put_pin_row $ring $top_pin_layer_horizontal_edge $die_height $ring_start 1 south

set unplaced [lmap port [$block getBTerms] {
    if {[llength [$port getBPins]]} continue
    $port getName
}]
if {[llength $unplaced]} {
    error "ports without a place in the pin plan: [lrange $unplaced 0 19]"
}

write_top_pin_plan [stage_report pins.tsv] $east_x $notch_top
report_design_area
save_stage
