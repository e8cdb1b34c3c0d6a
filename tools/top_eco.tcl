# the layout tool's own option for the eco stages: hold repair that pads only the ends under the margin; by
# default the tool also pads ends that meet the margin narrowly, and at the hold eco it inserted 674 hold
# buffers and resized 319 cells where four ends missed (run h2)
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
