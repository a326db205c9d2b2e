# Settings of the fde layout, by stage

# floorplan
# The outline is fixed at RTL freeze. The 53% rule of the specification gave it for the frozen netlist.
set die_width 1903.20
set die_height 1961.82
set utilization 0.53
# The last RTL changes after the outline was fixed may raise the start utilization a little. Beyond this
# bound the outline must be derived again.
set max_start_utilization 0.55
set notch_depth 400.0
set notch_height 480.0
set link_channel 110.0
set centre_channel 200.0
set edge_channel 60.0
# The node store buses run along the north channel to the centre channel, so it is deeper than the south one.
set north_channel 90.0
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
# registers that the RTL resets, near the scan_out pins, to end the chains on
set scan_end_registers {u_dl_link.write_slot* u_dl_link.read_slot* u_dl_link.stored* u_dl_link.send_credits*
    u_dl_link.credits_owed*}

# placement
set place_density 0.62
set place_overflow 0.05

# clock tree
set tree_fanout 8
set tree_skew 0.12
set tree_slew 0.2

# repair behind the tree
set setup_margin 0.05
# The SRAM inputs' hold times need this margin at both corners.
set hold_margin 0.1

# routing
set signal_layers Metal2-Metal5
set route_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set route_iterations 64
set antenna_diode sg13g2_antennanp
set antenna_margin 20

# ECO on the routed database
set port_buffer sg13g2_buf_4
set eco_setup_margin 0.0
set eco_hold_margin 0.05

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
