# estimates foretell extraction from the kit's rules, and the platform's own values, which every stage
# sets, leave them in force; with the fitted values the routed top's registers came out 28 ps earlier
# against the slices than global routing had estimated
set_extraction_rules_file -flow $::env(KIT_PLATFORM)/rcx_patterns.rules

# repairs leave the nets into and over the slices alone: the cures against switching neighbours that the
# layout tool adds there on its own put buffers on over 10,000 nets at global routing and overflowed the
# spine, and no limit of the project asks for them
set_signoff_parts -noise_cures 0

# repair on extracted wires after detailed routing, routed and extracted again, with a bad round undone; it
# closes what extraction reads differently from global routes, a few ps either way on the arbiter's select
# paths and the scan hops between landing entries. The router's checker then counts what is left
proc repair_after_route {report} {
    repair_routed_timing -setup_margin 10 -hold_margin 5 \
        -extract_args [list -ext_model_file $::env(KIT_PLATFORM)/rcx_patterns.rules]
    detailed_route -check_only -output_drc $report
}
