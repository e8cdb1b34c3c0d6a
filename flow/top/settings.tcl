# lengths in um

# floorplan
set top_margin_west 10.0
set top_margin_north 10.0
set top_margin_south 10.0
set top_channel 10.0
set top_spine 30.0
set top_core_inset 1.08
set top_slice_halo 1.08
set top_notch_clearance 0.2
set top_notch_row_gap 0.5
set top_tap_distance 25
set top_site asap7sc7p5t
set top_tap_cell TAPCELL_ASAP7_75t_R

# slice placements, west column from the north edge down, then the one east of the spine
set top_slice_orient {u_slice1 R0 u_slice2 MX u_slice3 R0 u_slice0 MY}

# pins
set top_pin_layer_vertical_edge M4
set top_pin_layer_horizontal_edge M5
set top_pin_tracks 2
set top_corner_gap 1.0

# grid
# signals stop at M7, as the make include's layer range says, and the mesh takes M8 and M9
set top_grid_layers {M8 M9}
set top_strap_width 2.0
set top_rail_strap_width 0.12
set top_strap_pitch 6.0
set top_m9_offset 2.0
set top_m8_offset 2.0
set top_bump_pitch 40.0
set top_bump_size 16.0
set top_bump_margin 2.0

# slices' middle rows
set top_slice_middle_width 0.544
set top_slice_middle_gap 0.072
set top_slice_middle_pairs 2
set top_slice_riser_width 0.544
set top_slice_riser_spacing 0.608
set top_slice_riser_pitch 5.4
set top_slice_riser_offsets {3.492 5.796}
set top_slice_stack_rows 4

# placement
set top_density 0.55
set top_fifo_region_depth 22.0
set top_corner_region 24.0
