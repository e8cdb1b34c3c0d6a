set supply $::env(IR_SUPPLY)
set limit_mv [expr {10.0 * $::env(IR_LIMIT_PCT) * $supply}]
set rails [dict create VDD $supply VSS 0.0]
set folder $::env(IR_FOLDER)
file mkdir $folder

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc to_um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# the routed top, linked to its libraries; every cell's power comes from the sign-off's tables below
foreach lib $::env(IR_LIBS) {
    read_liberty $lib
}
read_db $::env(IR_DB)
set block [ord::get_db_block]

# layer resistance
# the kit's values leave out the mesh layers; the extraction rules give them per micron at minimum width, in
# the same unit as the platform's RC script
source $::env(IR_RC_SCRIPT)
set rules [read_text $::env(IR_RULES)]
foreach layer_name $::env(IR_RULE_LAYERS) {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "no layer $layer_name in the technology"
    }
    set pattern "Metal [$layer getRoutingLevel] RESOVER 0\\s+DIST count \\d+ width \\S+\\s+\\S+ \\S+ \\S+ (\\S+)"
    if {![regexp $pattern $rules -> resistance] || ![string is double -strict $resistance] || $resistance <= 0} {
        error "the extraction rules give no resistance of $layer_name"
    }
    set_layer_rc -layer $layer_name -resistance $resistance
    puts [format "top ir: %s at %.4g kohm/um from the extraction rules" $layer_name $resistance]
}

# slice placements
# the database's slice master must carry the supply pins of the slice's own abstract, since the top's via
# stacks land on them
set slices [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(IR_SLICE)} continue
    set inst
}]
if {![llength $slices]} {
    error "no placement of $::env(IR_SLICE) in the top"
}
set lef [read_text $::env(IR_SLICE_LEF)]
set master [[$block getDataBase] findMaster $::env(IR_SLICE)]
foreach net [dict keys $rails] {
    if {![regexp "\\n\\s*PIN $net\\s*\\n(.*?)\\n\\s*END $net\\s*\\n" $lef -> pin]} {
        error "the slice abstract has no pin $net"
    }
    set lef_shapes [regexp -all {\mRECT\M} $pin]
    set mterm [$master findMTerm $net]
    set db_shapes 0
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            incr db_shapes [llength [$mpin getGeometry]]
        }
    }
    if {$db_shapes != $lef_shapes} {
        error "pin $net of $::env(IR_SLICE) has $db_shapes shapes in the database and $lef_shapes in the abstract"
    }
}

# power of the slices and of the top's own cells, as the sign-off counts them: each slice at the power of its own
# run, and each of the top's cells at its power in the top's run on the workload
proc power_mw {report} {
    set text [read_text $report]
    if {![regexp {"power_mw":\s*([-0-9.eE+]+)} $text -> value] || ![string is double -strict $value] || $value <= 0} {
        error "no power_mw in $report"
    }
    return $value
}
set slice_mw [power_mw $::env(IR_SLICE_REPORT)]
foreach inst $slices {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw / 1000.0}]
}

set cells_w 0.0
set rows 0
set powered 0
foreach line [lrange [split [read_text $::env(IR_TOP_INSTANCES)] "\n"] 1 end] {
    if {$line eq ""} continue
    lassign [split $line "\t"] name cell internal switching leakage total
    if {![string is double -strict $total]} {
        error "unreadable line in $::env(IR_TOP_INSTANCES): $line"
    }
    incr rows
    if {$total <= 0 || $cell eq $::env(IR_SLICE)} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$name of $::env(IR_TOP_INSTANCES) is not in the layout"
    }
    set_pdnsim_inst_power -inst $name -power $total
    set cells_w [expr {$cells_w + $total}]
    incr powered
}
if {$rows == 0 || $powered == 0} {
    error "no powered instance in $::env(IR_TOP_INSTANCES)"
}
set cells_mw [expr {1000.0 * $cells_w}]
puts [format "top ir: %d slices at %.2f mW each, the top's %d powered cells %.2f mW" [llength $slices] $slice_mw \
    $powered $cells_mw]

# bump feed points
# each point must lie on a strap of its own rail on the named layer, whose width sets the size of the source
set text [read_text $::env(IR_SOURCES)]
set sources {}
foreach net [dict keys $rails] {
    if {![regexp "sources\\.$net\\s*=\\s*\\\[(\[^\\n\]*)\\\]" $text -> list]} {
        error "no feed points of $net in $::env(IR_SOURCES)"
    }
    dict set sources $net [lmap {all layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $list] {
        list $layer $x $y
    }]
}
if {[info exists ::env(IR_EDIT)]} {
    source $::env(IR_EDIT)
}

proc strap_under {net layer_name x y} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
            set box [list [to_um [$wire xMin]] [to_um [$wire yMin]] [to_um [$wire xMax]] [to_um [$wire yMax]]]
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                return [expr {min($x1 - $x0, $y1 - $y0)}]
            }
        }
    }
    return {}
}

dict for {net volts} $rails {
    set points [dict get $sources $net]
    if {![llength $points]} {
        error "no feed points of $net"
    }
    set file [open $folder/$net.vsrc w]
    foreach point $points {
        lassign $point layer x y
        set width [strap_under $net $layer $x $y]
        if {$width eq ""} {
            error "feed point ($x, $y) of $net lies on no $net strap on $layer"
        }
        puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
    }
    close $file
    set_pdnsim_net_voltage -net $net -voltage $volts
}

# drop of each rail
# the worst pin of the rail sets the drop: the top's cells at their rails, and each slice at the node that
# joins its supply pins
set slice_names [lmap inst $slices { $inst getName }]
set failures 0
set table [open $::env(IR_TABLE) w]
puts $table "net\tfeed_points\tslices_mw\tcells_mw\tworst_drop_mv\tworst_pct\tlimit_mv\tworst_instance\tworst_x_um\tworst_y_um\tslice_drop_mv\tworst_slice\tresult"
dict for {net volts} $rails {
    set voltages $folder/$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -vsrc $folder/$net.vsrc -voltage_file $voltages -error_file $folder/$net.errors
    set worst {}
    set slice_worst {}
    set channel [open $voltages]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set drop [expr {1000.0 * abs($voltage - $volts)}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop $instance $x $y]
        }
        if {$instance in $slice_names && ($slice_worst eq "" || $drop > [lindex $slice_worst 0])} {
            set slice_worst [list $drop $instance]
        }
    }
    close $channel
    if {$worst eq "" || $slice_worst eq ""} {
        error "no voltage of $net at the top's cells or the slices"
    }
    # a rail without drop means that the powers never reached the analysis
    if {[lindex $worst 0] < 0.01} {
        error "no current on $net: the analysis took none of the powers set"
    }
    lassign $worst drop instance x y
    set instance [string map {\\ {}} $instance]
    lassign $slice_worst slice_drop slice
    set percent [expr {$drop / (10.0 * $supply)}]
    set result [expr {$drop <= $limit_mv ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
        incr failures
    }
    puts $table [format "%s\t%d\t%.1f\t%.1f\t%.2f\t%.2f\t%.1f\t%s\t%.3f\t%.3f\t%.2f\t%s\t%s" $net \
        [llength [dict get $sources $net]] [expr {$slice_mw * [llength $slices]}] $cells_mw $drop $percent $limit_mv \
        $instance $x $y $slice_drop $slice $result]
    puts [format "top ir %s: worst at %s (%.1f, %.1f um), slices' pins at most %.1f mV (%s)" $net $instance $x $y \
        $slice_drop $slice]
    puts [format "top ir %s: worst drop %.1f mV (%.2f%%) against %.0f mV, %s" $net $drop $percent $limit_mv $result]
}
close $table
if {$failures} {
    exit 1
}
