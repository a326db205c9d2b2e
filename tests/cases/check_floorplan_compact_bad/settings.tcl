# settings of the compact bad case: the flow's with release 1.5's outline rule and placement density, and two
# scan chains
set die_width 1903.20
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
set outline_utilization 0.65
set outline_extra_rows 0
set place_density 0.72
set macro_halo 10.0
