# Layout of fde from synthesis to detailed placement, one database a stage under build/fde/.
# A stage runs again only when the content of its inputs changes: it keeps their sums in a .sum file,
# which is rewritten only when a sum differs.

include tools/tools.mk

FDE_BUILD := build/fde
FDE_RTL ?= $(sort $(wildcard rtl/*.sv))
FDE_CONSTRAINTS := constraints/fde_common.sdc constraints/fde_func.sdc constraints/fde_shift.sdc
FDE_FLOW := flow/flow.mk flow/settings.tcl flow/setup.tcl flow/run.tcl tools/tools.mk tools/layout_checks.tcl

.PHONY: synth floorplan pdn global_place detail_place layout_picture check_floorplan check_floorplan_self_test FORCE

synth: $(FDE_BUILD)/synth/fde.v
floorplan: $(FDE_BUILD)/floorplan.odb
pdn: $(FDE_BUILD)/pdn.odb
global_place: $(FDE_BUILD)/global.odb
detail_place: $(FDE_BUILD)/placed.odb
layout_picture: $(FDE_BUILD)/placed.png

# $(1): the files whose content the target's stage rests on
define sums
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# $(1) stage, $(2) steps, $(3) input database or nothing, $(4) constraints. A stage that fails leaves
# no database, so that the next make runs it again.
define stage
	@mkdir -p $(FDE_BUILD)/logs
	FLOW_STAGE=$(1) FLOW_STEPS="$(2)" FLOW_INPUT=$(3) FLOW_NETLIST=$(FDE_BUILD)/synth/fde.v FLOW_SDC=$(4) \
	FLOW_OUTPUT=$(FDE_BUILD)/$(1) FLOW_REPORTS=$(FDE_BUILD)/reports/$(1) $(call layout,$(FDE_BUILD)/logs/$(1)) \
	|| { rm -f $(FDE_BUILD)/$(1).odb; exit 1; }
endef

# $(1) stage, $(2) steps, $(3) database, $(4) constraints: checks alone, which write nothing but take the
# database away when they fail
define check
	FLOW_STAGE=$(1) FLOW_STEPS="$(2)" FLOW_INPUT=$(3) FLOW_SDC=$(4) FLOW_OUTPUT= \
	FLOW_REPORTS=$(FDE_BUILD)/reports/$(1) $(call layout,$(FDE_BUILD)/logs/$(1)) \
	|| { rm -f $(3); exit 1; }
endef

# synthesis
$(FDE_BUILD)/synth/inputs.sum: FORCE
	$(call sums,$(FDE_RTL) $(FDE_CONSTRAINTS) tools/synth.tcl tools/tools.mk)

$(FDE_BUILD)/synth/fde.v: $(FDE_BUILD)/synth/inputs.sum
	$(call synthesize,$(@D),constraints/fde_func.sdc,$(FDE_RTL)) || { rm -f $@; exit 1; }

# floorplan, macros, pins and the scan flops
$(FDE_BUILD)/floorplan.sum: $(FDE_BUILD)/synth/fde.v FORCE
	$(call sums,$< $(FDE_CONSTRAINTS) $(FDE_FLOW) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl)

$(FDE_BUILD)/floorplan.odb: $(FDE_BUILD)/floorplan.sum
	$(call stage,floorplan,floorplan scan_swap macros pins,,constraints/fde_func.sdc)

# power grid
$(FDE_BUILD)/pdn.sum: $(FDE_BUILD)/floorplan.odb FORCE
	$(call sums,$< $(FDE_CONSTRAINTS) $(FDE_FLOW) flow/power.tcl)

$(FDE_BUILD)/pdn.odb: $(FDE_BUILD)/pdn.sum
	$(call stage,pdn,power,$(FDE_BUILD)/floorplan.odb,constraints/fde_func.sdc)

# Global placement and the scan chains, then the checks that CI holds the layout to in both modes.
$(FDE_BUILD)/global.sum: $(FDE_BUILD)/pdn.odb FORCE
	$(call sums,$< $(FDE_CONSTRAINTS) $(FDE_FLOW) flow/global.tcl flow/scan_stitch.tcl flow/checks.tcl)

$(FDE_BUILD)/global.odb: $(FDE_BUILD)/global.sum
	$(call stage,global,global checks,$(FDE_BUILD)/pdn.odb,constraints/fde_func.sdc)
	$(call check,global_shift,checks,$@,constraints/fde_shift.sdc)

# repair, detailed placement and the placed figures
$(FDE_BUILD)/placed.sum: $(FDE_BUILD)/global.odb FORCE
	$(call sums,$< $(FDE_CONSTRAINTS) $(FDE_FLOW) flow/detail.tcl flow/checks.tcl)

$(FDE_BUILD)/placed.odb: $(FDE_BUILD)/placed.sum
	$(call stage,placed,detail checks,$(FDE_BUILD)/global.odb,constraints/fde_func.sdc)

$(FDE_BUILD)/global.def: $(FDE_BUILD)/global.odb
$(FDE_BUILD)/placed.def: $(FDE_BUILD)/placed.odb

$(FDE_BUILD)/placed.png: $(FDE_BUILD)/placed.def flow/picture.tcl
	FLOW_DEF=$< FLOW_PICTURE=$@ FLOW_CELLS_ONLY=1 QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
		> $(FDE_BUILD)/logs/picture.log 2>&1

# floorplan and scan rules of the placed layout, or of the global placement with FDE_CHECKED
FDE_CHECKED ?= $(FDE_BUILD)/placed.def

check_floorplan: $(FDE_CHECKED)
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl \
		--floorplan $(FDE_BUILD)/reports/floorplan/floorplan.txt

# the check must fail on its small bad case
check_floorplan_self_test:
	python3 scripts/check_floorplan.py --self-test
