# Release 1.4.1: one logic change on the routed, unfilled database of release 1.4, made from its spare cells by
# metal and via changes alone, then filled by the fill ECO of release 1.1. The RTL is release 1.3's with the
# patch in this folder, and its fresh synthesis is the reference of the equivalence check.
FDE_ECO_BASE := build/fde-spare
FDE_PATCHES += eco/metal_eco/track_table.patch
FDE_DESIGN := designs/fde-metal-eco.json
FDE_RELEASE_FILES += eco/metal_eco/metal_eco.mk eco/metal_eco/track_table.patch

# the filled layout, its sign-off configuration and its own checks
FILLED_RELEASE := 1.4.1
FILLED_SIGNOFF_CONFIG := signoff/fde-metal-eco.toml
FILLED_SIGNOFF_NAME := fde-metal-eco
FILLED_CHECK_BUILD := build/checks_1.4.1

# The ECO stage (flow/metal_eco_nets.tcl, flow/metal_eco.tcl) on the final database of release 1.4, before its
# fill, with the hand-off views of the final stage after it
FDE_ECO_STEPS := metal_eco_nets metal_eco

$(FDE_ECO_BASE)/final.odb: FORCE
	$(MAKE) --no-print-directory FDE_BUILD=$(FDE_ECO_BASE) final

$(FDE_BUILD)/final.sum: $(FDE_ECO_BASE)/final.odb FORCE
	$(call sums,$< $(FDE_CONSTRAINTS) $(FDE_FLOW) $(FDE_ECO_STEPS:%=flow/%.tcl) flow/final_views.tcl flow/timing_reports.tcl)

$(FDE_BUILD)/final.odb: $(FDE_BUILD)/final.sum
	$(call stage,final,$(FDE_ECO_STEPS),$(FDE_ECO_BASE)/final.odb,$(FDE_FUNC_SDC),final_views)

# The spare reach check holds the islands to the floorplan of release 1.4, and the gate that the ECO took to
# the ECO's own list.
SPARE_START := $(FDE_ECO_BASE)/floorplan.def
SPARE_FLOORPLAN := $(FDE_ECO_BASE)/reports/floorplan/floorplan.txt
FLOORPLAN_REPORT := $(FDE_ECO_BASE)/reports/floorplan/floorplan.txt
SPARE_USED := $(FDE_BUILD)/reports/final/spare_used.txt

# The oldest-entry gate's enable, known in every cycle of the workload on the final netlist
GATE_KNOWN := u_track_table.u_oldest_gate*
FILLED_EXTRA_CHECKS += metal_eco_gate_activity

.PHONY: metal_eco_gate_activity
metal_eco_gate_activity:
	$(MAKE) --no-print-directory gate_activity GATE_NETLIST=$(FDE_FINAL)/fde.v GATE_WORK=build/gate_activity/fde-metal-eco-final
