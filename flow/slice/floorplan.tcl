source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/macros.tcl
source $::env(FLOW_COMMON)/pins.tcl

read_kit_lefs
read_kit_libs
read_verilog $::env(STAGE_NETLIST)
link_design mel_slice
read_sdc $::env(STAGE_SDC)

# outline
# the core holds the cells, with each flop counted as its scan twin, and the way memories at 52%; the height
# stays that of the plan, and the die is a whole number of 0.432 um steps across (sites and M5 tracks) and
# of 0.54 um up (row pairs)
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin_name [regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1}]
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL"} {
        set area [expr {[to_um [$twin getWidth]] * [to_um [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set utilization 0.52
set margin 1.08
set die_height 160.38
set core_width [expr {($cell_area + $macro_area) / $utilization / ($die_height - 2 * $margin)}]
set die_width [expr {0.432 * ceil(($core_width + 2 * $margin) / 0.432)}]
puts [format "outline: cells %.0f um2 as scan flops, memories %.0f um2, die %.2f x %.2f um" \
    $cell_area $macro_area $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(KIT_PLATFORM)/openRoad/make_tracks.tcl
set_kit_rules

# way memories
# the transmit ways face their pins west, to the fabric side where the lookup runs; the receive ways stand
# back to back with them and face east, to the store and the decoder
set transmit_ways [block_instances fakeregfile_64x64 u_tx_compress.*]
set receive_ways [block_instances fakeregfile_64x64 u_rx_decode.*]
set ways [llength $transmit_ways]
if {$ways == 0 || [llength $receive_ways] != $ways} {
    error "expected as many transmit as receive way memories, found $ways and [llength $receive_ways]"
}

set master [[lindex $transmit_ways 0] getMaster]
set macro_width [to_um [$master getWidth]]
set macro_height [to_um [$master getHeight]]
set halo 2.16
set column_gap 1.08
# the stack pitch is a whole number of 2.16 um steps, so that every memory's pins stay on M4 tracks
set stack_gap [expr {2.16 * ceil(($macro_height + 2 * $halo) / 2.16) - $macro_height}]

# bottoms on a 2.16 um step keep every macro pin on an M4 track and every macro edge on a row edge
set column_height [expr {$ways * $macro_height + ($ways - 1) * $stack_gap}]
set column_bottom [expr {2.16 * round(($die_height - $column_height) / 2 / 2.16)}]
# the rows west of the columns hold the fabric registers and the lookup, about an eighth of the logic
set west_rows 14.04
set transmit_x [expr {$margin + $west_rows + $halo}]
set receive_x [expr {$transmit_x + $macro_width + $column_gap}]

proc place_column {instances x bottom pitch edge} {
    set y [expr {$bottom + ([llength $instances] - 1) * $pitch}]
    foreach inst $instances {
        set orientation [orientation_for_pins [$inst getMaster] $edge]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        set y [expr {$y - $pitch}]
    }
}
place_column $transmit_ways $transmit_x $column_bottom [expr {$macro_height + $stack_gap}] west
place_column $receive_ways $receive_x $column_bottom [expr {$macro_height + $stack_gap}] east

# rows, taps and keep-outs
# the taps double as end caps, so that each row piece beside a macro keeps its own taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x $halo -halo_width_y $halo

# hold buffers at the memory pins
# the memories need about 50 ps of hold at every corner, which the clock tree stage pads with up to five
# buffers an input, so a strip along each pin edge is held at half density for them; it keeps 0.54 um clear
# of the halo for the end caps that close the rows there
set strip 3.24
set column_top [expr {$column_bottom + $column_height}]
set near_edge [expr {$transmit_x - $halo - 0.54}]
create_blockage -max_density 50 -region [list [expr {$near_edge - $strip}] $column_bottom $near_edge $column_top]
set near_edge [expr {$receive_x + $macro_width + $halo + 0.54}]
create_blockage -max_density 50 -region [list $near_edge $column_bottom [expr {$near_edge + $strip}] $column_top]

# pins
# fabric ports on the west edge and spine ports on the east edge, on M4; on the spine edge the transmit side
# takes the northern half and the receive side the southern half, each ordered outward from the middle, so that
# the control bits sit near clk and a slice that stands mirrored north to south keeps that order about its middle
set middle [expr {$die_height / 2}]
set top [expr {$die_height - 4}]
set bottom 4.0
set length 0.24

# scan ports first: chain k runs through the k-th eighth of the core from the south, so both its ends sit
# on the west edge at that eighth's height
set core_height [expr {$die_height - 2 * $margin}]
for {set chain 0} {$chain < 8} {incr chain} {
    set y [expr {$margin + ($chain + 0.5) * $core_height / 8}]
    place_edge_pins [list "scan_in\[$chain\]"] west [expr {$y + 0.5}] [expr {$y + 0.5}] M4 $length
    place_edge_pins [list "scan_out\[$chain\]"] west [expr {$y - 0.5}] [expr {$y - 0.5}] M4 $length
}
place_edge_pins {scan_en} west $middle $middle M4 $length

set fabric_transmit [concat [port_bits fab_req_hdr*] fab_req_valid fab_req_ready \
    [port_bits fab_rsp_hdr*] fab_rsp_valid fab_rsp_ready]
set fabric_receive [concat fab_rx_rsp_valid [lreverse [port_bits fab_rx_rsp_hdr*]] \
    fab_rx_req_valid [lreverse [port_bits fab_rx_req_hdr*]]]
# the fabric ports keep to the northern 70 um of the west edge, so that u_slice0, whose ports stand on the
# die's north edge, reaches them within the fabric budget; its receive outputs, the more loaded side, come
# first from the north
set fabric_span 70
place_edge_pins $fabric_receive west $top [expr {$top - $fabric_span / 2 + 0.5}] M4 $length
place_edge_pins $fabric_transmit west [expr {$top - $fabric_span / 2 - 0.5}] [expr {$top - $fabric_span}] M4 $length

place_edge_pins {clk} east $middle $middle M4 $length
place_edge_pins {rst_n} east [expr {$middle - 0.2}] [expr {$middle - 0.2}] M4 $length
set spine_transmit [concat [port_bits sp_tx_slots*] [port_bits sp_tx_kind*] sp_tx_valid sp_tx_credit \
    sp_cfg_valid sp_cfg_write [port_bits sp_cfg_addr*] [port_bits sp_cfg_wdata*]]
set spine_receive [concat sp_cfg_ack [lreverse [port_bits sp_cfg_rdata*]] \
    sp_rx_verdict_valid sp_rx_verdict_good sp_rx_flit_end sp_rx_valid \
    [lreverse [port_bits sp_rx_kind*]] [lreverse [port_bits sp_rx_slots*]]]
place_edge_pins $spine_transmit east $top [expr {$middle + 1.5}] M4 $length
place_edge_pins $spine_receive east [expr {$middle - 1.5}] $bottom M4 $length

foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no place in the pin plan"
    }
}
write_pin_plan [stage_report pins.tsv]

report_design_area
save_stage
