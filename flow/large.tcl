# Settings of release 1.6, the large-model derivative, over those of release 1.4 (flow/spare.tcl)

# libraries
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# floorplan
# The outline of releases 1.0 to 1.4.1 stays for the drop-in footprint, and the taller node store macros fill
# 59.3% of its notched core at the start (specification, Release 1.6). Row 0 grows and row 1 moves down under
# it, which leaves 14 rows between the notch's core margin and bank 1's capture strip.
set max_start_utilization 0.60
set notch_clearance_rows 14

# placement
# The central band shrinks from 995.58 to 851.94 um with the same logic in it, so its placed density rises from
# about 0.48 to 0.56. The band may fill to this density once repaired and clocked (own check utilization).
set placed_band_density 0.70

# clock tree
# A port leaf later than the window around the mean arrival on the placement's estimate, in ns, gets its driver
# and up to this many plain buffers above it sized, while the skew over all sinks stays within the bound. The
# window leans early, since routing and the fill move these registers later and the routed trim mends early
# leaves with delay stages (flow/port_tree.tcl) but can take no level off a late one.
set port_branch_window {-0.03 0.0}
set port_branch_levels 3
set port_branch_max_skew 0.45

# ECO on the routed database
# Sign-off's extraction read the hold of the SRAM data inputs at the fast corner 0.08 ns below ours, at +0.036 ns
# in both modes from load_data to tile bank 2 (trial A, run 31), so the ECO repairs hold to the margin of the
# placed stages.
set eco_hold_margin 0.10

# A delay stage of the routed trim must leave a leaf at or before the window's late edge. Leaves early by 40 to
# 60 ps came out 45 ps late with one (trial C, run 32).
set port_tree_overshoot 0

# scan
# the scan enable's root buffer (flow/scan_enable_tree.tcl), and hold repaired with the scan enable free too
# (flow/shift_hold.tcl), after the functional mode's
set scan_enable_root sg13g2_buf_16
set hold_in_shift 1

# reports
# The node store's 1024-word read binds the clock (specification, Release 1.6), so every stage from the first
# placement reports it (flow/node_store_read.tcl).
set watch_node_store_read 1
