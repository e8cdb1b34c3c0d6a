source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/macros.tcl

open_stage

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2 along the rows, straps on M5 that are also the slice's supply pins; the straps are
# phased to the memory columns, so that two straps of each net cross every way memory's M4 supply stripes
set core [[ord::get_db_block] getCoreArea]
set ways [block_instances fakeregfile_64x64]
set first_column [tcl::mathfunc::min {*}[lmap inst $ways { [$inst getBBox] xMin }]]
set pitch 5.4
set units [[ord::get_db_block] getDbUnitsPerMicron]
set offset [expr {fmod(double($first_column - [$core xMin]) / $units + 0.9, $pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# way memories
# their supplies are M4 stripes across the macro, which the core's M5 straps cross and reach by vias
define_pdn_grid -name ways -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid ways -layers {M4 M5}

pdngen
global_connect
check_supply_pins

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [stage_report grid_$net.rpt]
}

save_stage
