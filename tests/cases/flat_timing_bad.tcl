# a detour of 350 ps on the top's wire into one slice pin, u_slice2/sp_rx_valid, more than its budget of
# 450 ps leaves; the same pin of the other three placements stays as routed
set pin [get_pins u_slice2/sp_rx_valid]
set driver [lindex [lmap other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] ne "output"} continue
    set other
}] 0]
set load [lindex [lmap other [get_pins -of_objects [get_nets u_slice2/sp_rx_valid]] {
    if {[get_property $other direction] ne "input"} continue
    set other
}] 0]
set_assigned_delay -net -max -from $driver -to $load 350
