# a detour of 30 ps on the top's clock wire into u_slice0, three times the skew limit; the clock of the other
# three placements stays as routed
set pin [get_pins u_slice0/clk]
set driver [lindex [lmap other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] ne "output"} continue
    set other
}] 0]
set load [lindex [lmap other [get_pins -of_objects [get_nets u_slice0/clk]] {
    if {[get_property $other direction] ne "input"} continue
    set other
}] 0]
set_assigned_delay -net -from $driver -to $load 30
