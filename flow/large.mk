# Release 1.6: the large-model derivative. Release 1.4.1's RTL with eco/large/large_model.patch, whose node store
# is two 1024x64 macros, synthesized afresh and laid out at 8.70 ns in the outline, pins and power grid of releases
# 1.0 to 1.4.1 with release 1.4's spare islands and release 1.5's scan enable tree, then filled by the fill ECO of
# release 1.1.
FDE_FUNC_SDC := constraints/fde_func.sdc
FDE_SETTINGS += flow/large.tcl
FDE_PATCHES += eco/metal_eco/track_table.patch eco/large/large_model.patch
FDE_DESIGN := designs/fde-large.json
FDE_RELEASE_FILES += flow/large.mk eco/metal_eco/track_table.patch eco/large/large_model.patch \
	flow/channels.tcl flow/scan_enable_tree.tcl flow/shift_hold.tcl flow/node_store_read.tcl flow/port_branch.tcl

# the late port leaves' buffers sized at the tree stage (flow/port_branch.tcl)
FDE_TREE_STEPS := tree port_branch

# The patch adds the 1024-word wrapper, which the copy of rtl/ makes with the other files.
FDE_RTL_LARGE := $(FDE_BUILD)/rtl/sram_1024x64.sv
$(FDE_RTL_LARGE): $(firstword $(FDE_RTL))
FDE_RTL += $(FDE_RTL_LARGE)

# the node store's macro beside the other two, and its model in the bench of the netlist checks
FDE_SRAMS += RM_IHPSG13_1P_1024x64_c2_bm_bist
NETLIST_BENCH := build/large_bench/netlist.f
$(NETLIST_BENCH): tb/fde_bench.f
	@mkdir -p $(@D)
	sed '/^tb\/models\/RM_IHPSG13_1P_512x64_c2_bm_bist.sv$$/a tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv' $< > $@

# The hand-off carries the functional constraints of this grade and the shift mode.
HANDOFF_MODES := func shift

# the filled layout, its sign-off configuration and its own checks
FILLED_RELEASE := 1.6
FILLED_SIGNOFF_CONFIG := signoff/fde-large.toml
FILLED_SIGNOFF_NAME := fde-large
FILLED_CHECK_BUILD := build/checks_1.6
FILLED_EXTRA_CHECKS := spare_reach large_gate_activity compare_pins_large feed_points_large

# Metal2 is filled densely (eco/fill_metal.py), as in release 1.5: with the tiles, the 800 um window at the notch
# (x = 1,503.2 um, y = 800 um) held less than the kit's 25% of Metal2 (run 31).
FILL_DENSE := Metal2

# the oldest-entry gate's enable, known in every cycle of the workload on the final netlist, as in release 1.4.1
GATE_KNOWN := u_track_table.u_oldest_gate*

.PHONY: large_gate_activity
large_gate_activity:
	$(MAKE) --no-print-directory gate_activity GATE_NETLIST=$(FDE_FINAL)/fde.v GATE_WORK=build/gate_activity/fde-large-final

# synthesis reads the 1024x64 macro's views too
FDE_SYNTH_SETTINGS += SYNTH_EXTRA_SRAMS=RM_IHPSG13_1P_1024x64_c2_bm_bist
