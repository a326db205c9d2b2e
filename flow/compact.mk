# Release 1.5: the compact derivative. Release 1.4.1's RTL (the release 1.2 patches and the metal-only ECO's patch),
# synthesized afresh and laid out with release 1.4's settings and spare islands in an outline of the same width,
# whose height comes from the derivative's 65% rule (flow/outline.tcl), then filled by the fill ECO of release 1.1.
FDE_SETTINGS += flow/compact.tcl
FDE_FLOORPLAN_STEPS := outline floorplan scan_swap gate_test_enable macros spares pins
FDE_PATCHES += eco/metal_eco/track_table.patch
FDE_DESIGN := designs/fde-compact.json
FDE_RELEASE_FILES += flow/compact.mk eco/metal_eco/track_table.patch flow/channels.tcl flow/scan_enable_tree.tcl \
	flow/shift_hold.tcl

# the filled layout, its sign-off configuration and its own checks
FILLED_RELEASE := 1.5
FILLED_SIGNOFF_CONFIG := signoff/fde-compact.toml
FILLED_SIGNOFF_NAME := fde-compact
FILLED_CHECK_BUILD := build/checks_1.5
FILLED_EXTRA_CHECKS := sdc_grade spare_reach compact_gate_activity feed_points_check compare_pins

# Metal2 and Metal3 are filled densely (eco/fill_metal.py): the 800 um windows around the notch hold the empty notch
# and parts of two SRAMs, and the tiles left them at 21.8% and 24.4% against the kit's 25% (run 29).
FILL_DENSE := Metal2 Metal3

# The own checks add the feed points of the design description and the pins against release 1.4.1's filled DEF,
# which make signoff builds first.

# the oldest-entry gate's enable, known in every cycle of the workload on the final netlist, as in release 1.4.1
GATE_KNOWN := u_track_table.u_oldest_gate*

.PHONY: compact_gate_activity
compact_gate_activity:
	$(MAKE) --no-print-directory gate_activity GATE_NETLIST=$(FDE_FINAL)/fde.v GATE_WORK=build/gate_activity/fde-compact-final
