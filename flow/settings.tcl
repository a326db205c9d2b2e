# Settings of the fde layout, by stage

# floorplan
set utilization 0.53
set notch_depth 400.0
set notch_height 480.0
set link_channel 110.0
set centre_channel 200.0
set edge_channel 60.0
set macro_halo 10.0
set capture_depth 30.24
set core_margin_x 1.92
set core_margin_y 3.78
set edge_keepout 1.0

# pins
set north_south_layers {Metal2 Metal4}
set west_layers {Metal3 Metal5}
set pin_step 0.96
set pin_length 2.0

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 30.24
set top_strap_width 3.6
set top_strap_pitch 75.6

# scan
set scan_chains 8
set scan_band 30.0

# placement
set place_density 0.62
set place_overflow 0.05

# routing
set signal_layers Metal2-Metal5
