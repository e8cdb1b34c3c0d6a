# a spoiled copy of the placed top, on which the floorplan check must fail: each change breaks one target
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# u_slice2 stands unmirrored (N instead of FS)
set slice2 [$block findInst u_slice2]
$slice2 setPlacementStatus PLACED
$slice2 setOrient R0

# u_slice0 moves 6 um east, so that each channel beside the spine is 13 um wide
set slice0 [$block findInst u_slice0]
$slice0 setPlacementStatus PLACED
lassign [$slice0 getLocation] x y
$slice0 setLocation [expr {$x + 6 * $units}] $y

# the port buffer of dl_tx_valid moves into the notch
set buffer [[lindex [[[$block findBTerm dl_tx_valid] getNet] getITerms] 0] getInst]
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {250 * $units}] [expr {100 * $units}]

# the second core chain is cut after its hundredth flop: the scan input of the next flop is disconnected
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set outputs [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
        if {[$iterm isInputSignal] && [llength $outputs] == 1 && ![string match SDF* [[$inst getMaster] getName]]} {
            set found [next_scan_input [[lindex $outputs 0] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}
set net [[$block findBTerm {scan_in[33]}] getNet]
for {set step 0} {$step < 100} {incr step} {
    set net [[[next_scan_input $net] getInst] findITerm QN]
    set net [$net getNet]
}
[next_scan_input $net] disconnect
