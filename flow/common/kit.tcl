proc read_kit_lefs {} {
    read_lef -tech $::env(KIT_TECH_LEF)
    foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
        read_lef -library $lef
    }
}

proc read_kit_libs {} {
    foreach lib $::env(KIT_SLOW_LIBS) {
        read_liberty $lib
    }
}

proc set_kit_rules {} {
    source $::env(KIT_PLATFORM)/setRC.tcl
    set_dont_use $::env(KIT_DONT_USE)
    set_routing_layers -signal $::env(KIT_SIGNAL_LAYERS)
}

# a stage starts from the checkpoint of the one before
proc open_stage {} {
    read_kit_libs
    read_db $::env(STAGE_IN)
    read_sdc $::env(STAGE_SDC)
    set_kit_rules
}

proc save_stage {} {
    write_db $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
}

proc stage_report {name} {
    file join $::env(STAGE_REPORTS) $name
}

# every supply pin of every instance is on a net, as global_connect leaves it
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are on no net, such as [lrange $open 0 4]"
    }
}
