# Settings of release 1.5, the compact derivative, over those of release 1.4 (flow/spare.tcl)

# floorplan
# The die keeps its width and takes its height from the derivative's utilization rule (flow/outline.tcl): the
# fewest whole rows at which the synthesized cells and macros fill at most 65% of the notched core. The
# specification allows two rows more, for a deeper south channel (edge_channel) should the rows above the notch
# overflow in the global route.
set outline_utilization 0.65
set outline_extra_rows 0

# placement
# The notched core's free rows shrink from about 2.26 to 1.60 mm2 while the cells stay, so the placed cells fill
# about 60% of them on average, against 43% in release 1.4. At release 1.4's target density of 0.62 the placer
# would have to spread the cells evenly over every row; a higher target lets the central band's logic stay
# dense next to its lanes and banks and leaves the channels for the rest.
set place_density 0.72
# The band's cells may fill it to this density once repaired and clocked (own check utilization). The tree and
# repair add about two points to the placed band (0.72 at global placement, 0.74 at global route in run 28).
set placed_band_density 0.78
# Placement fills the free rows of the north and south channels, where the SRAM buses run, the centre channel
# between the two south macro rows, and the pocket between the track table and bank 3 to at most these shares, in
# per cent (flow/channels.tcl). Release 1.4 had 12%, 26% and 47% in the channels, and 8.5% in the north channel's
# mouth to the centre channel, where the node store buses turn.
set channel_density {north 10.0 south 25.0 centre 35.0 pocket 25.0}

# scan
# the scan enable's root buffer (flow/scan_enable_tree.tcl), and hold repaired with the scan enable free too
# (flow/shift_hold.tcl), after the functional mode's
set scan_enable_root sg13g2_buf_16
set hold_in_shift 1
