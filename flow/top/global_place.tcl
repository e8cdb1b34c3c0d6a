source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/pins.tcl
source $::env(FLOW_COMMON)/macros.tcl
source $::env(FLOW_COMMON)/top_design.tcl
source flow/top/settings.tcl

open_top_stage
set block [ord::get_db_block]

# registers that the placement keeps in place by region
proc is_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# flops whose data input an output pin drives, directly or through up to depth gates
proc flops_after {iterms depth} {
    set found [dict create]
    set front $iterms
    for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
        set next {}
        foreach driver $front {
            set net [$driver getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set inst [$sink getInst]
                if {[is_flop $inst]} {
                    if {[[$sink getMTerm] getName] eq "D"} { dict set found [$inst getName] $inst }
                } elseif {![[$inst getMaster] isBlock]} {
                    lappend next {*}[lmap out [$inst getITerms] { if {[$out isOutputSignal]} { set out } else continue }]
                }
            }
        }
        set front $next
    }
    dict values $found
}

# flops that drive a net, straight or through inverters and buffers, as the flops' inverted outputs need
proc flops_before {nets {depth 2}} {
    set found {}
    foreach net $nets {
        set front [list $net]
        for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
            set next {}
            foreach wire $front {
                foreach iterm [$wire getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
                    if {[is_flop $inst]} {
                        lappend found $inst
                    } elseif {[llength $inputs] == 1} {
                        lappend next [[lindex $inputs 0] getNet]
                    }
                }
            }
            set front $next
        }
    }
    lsort -unique $found
}

proc port_nets {pattern} {
    lmap bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        $bterm getNet
    }
}

proc slice_pins {inst pattern} {
    lmap iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set iterm
    }
}

# an inclusive region: its flops stay inside the box, and other cells may use it too
proc keep_in {name box flops} {
    if {![llength $flops]} {
        error "region $name has no flops"
    }
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { to_dbu $value }]
    foreach flop $flops {
        $region addInst $flop
    }
    puts [format "region %s: %d flops in %.1f %.1f %.1f %.1f um" $name [llength $flops] {*}$box]
}

lassign [notch_box] notch_x bottom right notch_y
set die [$block getDieArea]
set die_height [to_um [$die yMax]]

# landing fifos, each beside the spine pins of its slice
# the entries are the flops that the slice's sp_tx pins load, and the credit register drives sp_tx_credit;
# the box spans those pins on the spine side, whatever the slice's orientation
foreach slice [block_instances mel_slice] {
    set transmit [slice_pins $slice sp_tx_*]
    set outputs [lmap iterm $transmit { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    set credit [lmap iterm $transmit { if {[$iterm isInputSignal]} { $iterm getNet } else continue }]
    set flops [concat [flops_after $outputs 0] [flops_before $credit]]
    set ys [lmap iterm $outputs { lindex [centre_um [$iterm getBBox]] 1 }]
    lassign [box_um [$slice getBBox]] x0 y0 x1 y1
    if {[$slice getOrient] eq "MY"} {
        set right [expr {$x0 - $top_slice_halo}]
        set left [expr {$right - $top_fifo_region_depth}]
    } else {
        set left [expr {$x1 + $top_slice_halo}]
        set right [expr {$left + $top_fifo_region_depth}]
    }
    set box [list $left [tcl::mathfunc::min {*}$ys] $right [tcl::mathfunc::max {*}$ys]]
    keep_in "landing_[$slice getName]" $box $flops
}

# the arbiter's output register and the receive input register at the notch's inner corner
# the output register takes the channel under u_slice0 along the transmit pins; the input register takes
# the spine's east side beside the receive pins
set slice0 [$block findInst u_slice0]
set channel_top [expr {[lindex [box_um [$slice0 getBBox]] 1] - $top_slice_halo}]
set transmit_flops [flops_before [port_nets dl_tx_*]]
keep_in transmit [list [expr {$notch_x - $top_corner_region / 2}] $notch_y \
    [expr {$notch_x + 2 * $top_corner_region}] $channel_top] $transmit_flops
set receive_flops [flops_after [lmap net [port_nets dl_rx_*] { lindex [$net getBTerms] 0 }] 1]
keep_in receive [list [expr {$notch_x - $top_corner_region}] [expr {$notch_y - 2 * $top_corner_region}] \
    $notch_x $notch_y] $receive_flops

# the ring node's port registers, in the north margin above the spine
set ring_flops [concat [flops_after [lmap net [port_nets ring_in_*] { lindex [$net getBTerms] 0 }] 0] \
    [flops_before [port_nets ring_out_*]]]
set slice1 [$block findInst u_slice1]
set spine_x [expr {[lindex [box_um [$slice1 getBBox]] 2] + $top_channel}]
keep_in ring [list $spine_x [expr {[lindex [box_um [$slice1 getBBox]] 3] + $top_slice_halo}] \
    [expr {$spine_x + $top_spine}] [expr {$die_height - $top_core_inset}]] $ring_flops

# timing-driven global placement against ideal clocks
global_placement -timing_driven -density $top_density
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage
