source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/top_design.tcl

open_top_stage

# every flop of the top's own becomes its scan twin; the slices bring their own chains
set swapped [scan_swap scan_en]
puts "scan flops: [llength $swapped]"

set plain [lmap inst [[ord::get_db_block] getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { $inst getName } else continue
}]
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}

report_design_area
save_stage
