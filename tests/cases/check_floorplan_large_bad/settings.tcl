# settings of the large bad case: release 1.6's in the fixed outline, with two scan chains
set die_width 1903.20
set die_height 1961.82
set utilization 0.53
set max_start_utilization 0.60
set notch_depth 400.0
set notch_height 480.0
set link_channel 110.0
set core_margin_x 1.92
set core_margin_y 3.78
set edge_keepout 1.0
set north_south_layers {Metal2 Metal4}
set west_layers {Metal3 Metal5}
set scan_chains 2
set signal_layers Metal2-Metal5
set macro_halo 10.0
set capture_depth 30.24
set place_density 0.62
set placed_band_density 0.70
set notch_clearance_rows 14
