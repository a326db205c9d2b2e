# Layout of fde from synthesis to the final GDS, one database a stage under build/fde/.
# A stage runs again only when the content of its inputs changes: it keeps their sums in a .sum file,
# which is rewritten only when a sum differs.

# Each release is laid out in a build folder of its own, and the folder selects its settings. build/fde is
# release 1.0 (and 1.1, its fill ECO), build/fde-lowpower release 1.2, build/fde-125 release 1.3, build/fde-spare
# release 1.4, build/fde-metal-eco release 1.4.1, build/fde-compact release 1.5 and build/fde-large release 1.6,
# and folders named after them hold their trials.
FDE_BUILD ?= build/fde
FDE_RTL ?= $(sort $(wildcard rtl/*.sv))
FDE_DESIGN := designs/fde.json
FDE_SETTINGS := flow/settings.tcl
FDE_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
FDE_FLOORPLAN_STEPS := floorplan scan_swap macros pins
FDE_TREE_STEPS := tree
FDE_ECO_STEPS := eco checks
# the functional mode's constraints, with the core clock of the release's speed grade
FDE_FUNC_SDC := constraints/fde_func.sdc
ifneq ($(filter build/fde-lowpower%,$(FDE_BUILD)),)
include flow/lowpower.mk
endif
ifneq ($(filter build/fde-125%,$(FDE_BUILD)),)
include flow/lowpower.mk
include flow/grade125.mk
endif
ifneq ($(filter build/fde-spare%,$(FDE_BUILD)),)
include flow/lowpower.mk
include flow/grade125.mk
include flow/spare.mk
endif
ifneq ($(filter build/fde-compact%,$(FDE_BUILD)),)
include flow/lowpower.mk
include flow/grade125.mk
include flow/spare.mk
include flow/compact.mk
endif
ifneq ($(filter build/fde-large%,$(FDE_BUILD)),)
include flow/lowpower.mk
include flow/grade125.mk
include flow/spare.mk
include flow/large.mk
endif
# Release 1.4.1 is a metal-only ECO on the routed database of release 1.4, so its final database comes from
# eco/metal_eco/metal_eco.mk in place of the stages below.
ifneq ($(filter build/fde-metal-eco%,$(FDE_BUILD)),)
include flow/lowpower.mk
include flow/grade125.mk
include flow/spare.mk
include eco/metal_eco/metal_eco.mk
endif

include tools/tools.mk
FDE_CONSTRAINTS := constraints/fde_common.sdc $(FDE_FUNC_SDC) constraints/fde_shift.sdc
FDE_FLOW := flow/flow.mk $(FDE_SETTINGS) flow/setup.tcl flow/run.tcl tools/tools.mk tools/layout_checks.tcl \
	tools/layout_options.tcl $(FDE_RELEASE_FILES)
FDE_FINAL := $(FDE_BUILD)/final
FDE_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
FDE_SIGNOFF_CONFIG ?= signoff/fde.toml
# make targets of the project's own sign-off checks
SIGNOFF_SCRIPTS ?= own_checks_self_test own_checks density

.PHONY: synth floorplan pdn global_place detail_place clock_tree tree_repair global_route detail_route eco final \
	layout_picture final_picture check_floorplan check_floorplan_self_test signoff_final FORCE

synth: $(FDE_BUILD)/synth/fde.v
floorplan: $(FDE_BUILD)/floorplan.odb
pdn: $(FDE_BUILD)/pdn.odb
global_place: $(FDE_BUILD)/global.odb
detail_place: $(FDE_BUILD)/placed.odb
clock_tree: $(FDE_BUILD)/tree.odb
tree_repair: $(FDE_BUILD)/repaired.odb
global_route: $(FDE_BUILD)/groute.odb
detail_route: $(FDE_BUILD)/routed.odb
eco: $(FDE_BUILD)/eco.odb
final: $(FDE_FINAL)/fde.def $(FDE_FINAL)/fde.gds $(FDE_FINAL)/fde.v
layout_picture: $(FDE_BUILD)/placed.png
final_picture: $(FDE_FINAL)/fde.png

# $(1): the files whose content the target's stage rests on
define sums
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# $(1) stage, $(2) steps, $(3) input database or nothing, $(4) constraints, $(5) steps on the written
# database. A stage that fails leaves no database, so that the next make runs it again.
define stage
	@mkdir -p $(FDE_BUILD)/logs && date +%s > $(FDE_BUILD)/logs/$(1).start
	FLOW_STAGE=$(1) FLOW_STEPS="$(2)" FLOW_INPUT=$(3) FLOW_NETLIST=$(FDE_BUILD)/synth/fde.v FLOW_SDC=$(4) \
	FLOW_AFTER="$(5)" FLOW_SETTINGS="$(FDE_SETTINGS)" FLOW_FINAL=$(FDE_FINAL) FLOW_OUTPUT=$(FDE_BUILD)/$(1) FLOW_REPORTS=$(FDE_BUILD)/reports/$(1) \
	$(call layout,$(FDE_BUILD)/logs/$(1)) || { rm -f $(FDE_BUILD)/$(1).odb; exit 1; }
endef

# $(1) stage, $(2) steps, $(3) database, $(4) constraints: checks alone, which write nothing but take the
# database away when they fail
define check
	FLOW_STAGE=$(1) FLOW_STEPS="$(2)" FLOW_INPUT=$(3) FLOW_SDC=$(4) FLOW_OUTPUT= FLOW_SETTINGS="$(FDE_SETTINGS)" \
	FLOW_REPORTS=$(FDE_BUILD)/reports/$(1) $(call layout,$(FDE_BUILD)/logs/$(1)) \
	|| { rm -f $(3); exit 1; }
endef

# synthesis
$(FDE_BUILD)/synth/inputs.sum: FORCE
	$(call sums,$(FDE_RTL) $(FDE_CONSTRAINTS) $(FDE_SYNTH_SCRIPT) tools/tools.mk $(FDE_RELEASE_FILES))

$(FDE_BUILD)/synth/fde.v: $(FDE_BUILD)/synth/inputs.sum
	@mkdir -p $(FDE_BUILD)/logs && date +%s > $(FDE_BUILD)/logs/synth.start
	$(call synthesize,$(@D),$(FDE_FUNC_SDC),$(FDE_RTL)) || { rm -f $@; exit 1; }

# floorplan, macros, pins and the scan flops
$(FDE_BUILD)/floorplan.sum: $(FDE_BUILD)/synth/fde.v FORCE
	$(call sums,$< $(FDE_CONSTRAINTS) $(FDE_FLOW) $(FDE_FLOORPLAN_STEPS:%=flow/%.tcl))

$(FDE_BUILD)/floorplan.odb: $(FDE_BUILD)/floorplan.sum
	$(call stage,floorplan,$(FDE_FLOORPLAN_STEPS),,$(FDE_FUNC_SDC))

# power grid
$(FDE_BUILD)/pdn.sum: $(FDE_BUILD)/floorplan.odb FORCE
	$(call sums,$< $(FDE_CONSTRAINTS) $(FDE_FLOW) flow/power.tcl)

$(FDE_BUILD)/pdn.odb: $(FDE_BUILD)/pdn.sum
	$(call stage,pdn,power,$(FDE_BUILD)/floorplan.odb,$(FDE_FUNC_SDC))

# Global placement and the scan chains, then the checks that CI holds the layout to in both modes.
$(FDE_BUILD)/global.sum: $(FDE_BUILD)/pdn.odb FORCE
	$(call sums,$< $(FDE_CONSTRAINTS) $(FDE_FLOW) flow/global.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/checks.tcl)

$(FDE_BUILD)/global.odb: $(FDE_BUILD)/global.sum
	$(call stage,global,global checks,$(FDE_BUILD)/pdn.odb,$(FDE_FUNC_SDC))
	$(call check,global_shift,checks,$@,constraints/fde_shift.sdc)

# repair, detailed placement and the placed figures
$(FDE_BUILD)/placed.sum: $(FDE_BUILD)/global.odb FORCE
	$(call sums,$< $(FDE_CONSTRAINTS) $(FDE_FLOW) flow/detail.tcl flow/checks.tcl)

$(FDE_BUILD)/placed.odb: $(FDE_BUILD)/placed.sum
	$(call stage,placed,detail checks,$(FDE_BUILD)/global.odb,$(FDE_FUNC_SDC))

# clock tree
$(FDE_BUILD)/tree.sum: $(FDE_BUILD)/placed.odb FORCE
	$(call sums,$< $(FDE_CONSTRAINTS) $(FDE_FLOW) $(FDE_TREE_STEPS:%=flow/%.tcl))

$(FDE_BUILD)/tree.odb: $(FDE_BUILD)/tree.sum
	$(call stage,tree,$(FDE_TREE_STEPS),$(FDE_BUILD)/placed.odb,$(FDE_FUNC_SDC))

# repair behind the tree, at both corners
$(FDE_BUILD)/repaired.sum: $(FDE_BUILD)/tree.odb FORCE
	$(call sums,$< $(FDE_CONSTRAINTS) $(FDE_FLOW) flow/repair.tcl flow/timing_reports.tcl)

$(FDE_BUILD)/repaired.odb: $(FDE_BUILD)/repaired.sum
	$(call stage,repaired,repair,$(FDE_BUILD)/tree.odb,$(FDE_FUNC_SDC))

# global route, its repair and the antenna diodes
$(FDE_BUILD)/groute.sum: $(FDE_BUILD)/repaired.odb FORCE
	$(call sums,$< $(FDE_CONSTRAINTS) $(FDE_FLOW) flow/groute.tcl flow/timing_reports.tcl)

$(FDE_BUILD)/groute.odb: $(FDE_BUILD)/groute.sum
	$(call stage,groute,groute,$(FDE_BUILD)/repaired.odb,$(FDE_FUNC_SDC))

# detailed route
$(FDE_BUILD)/routed.sum: $(FDE_BUILD)/groute.odb FORCE
	$(call sums,$< $(FDE_CONSTRAINTS) $(FDE_FLOW) flow/droute.tcl flow/routed_timing.tcl flow/timing_reports.tcl)

$(FDE_BUILD)/routed.odb: $(FDE_BUILD)/routed.sum
	$(call stage,routed,droute,$(FDE_BUILD)/groute.odb,$(FDE_FUNC_SDC),routed_timing)

# ECO on the routed database
$(FDE_BUILD)/eco.sum: $(FDE_BUILD)/routed.odb FORCE
	$(call sums,$< $(FDE_CONSTRAINTS) $(FDE_FLOW) $(FDE_ECO_STEPS:%=flow/%.tcl) flow/routed_timing.tcl flow/timing_reports.tcl)

$(FDE_BUILD)/eco.odb: $(FDE_BUILD)/eco.sum
	$(call stage,eco,$(FDE_ECO_STEPS),$(FDE_BUILD)/routed.odb,$(FDE_FUNC_SDC),routed_timing)

# fill and the hand-off views
ifeq ($(FDE_ECO_BASE),)
$(FDE_BUILD)/final.sum: $(FDE_BUILD)/eco.odb FORCE
	$(call sums,$< $(FDE_CONSTRAINTS) $(FDE_FLOW) flow/final.tcl flow/final_views.tcl flow/timing_reports.tcl)

$(FDE_BUILD)/final.odb: $(FDE_BUILD)/final.sum
	$(call stage,final,final,$(FDE_BUILD)/eco.odb,$(FDE_FUNC_SDC),final_views)
endif

$(FDE_FINAL)/fde.def $(FDE_FINAL)/fde.v: $(FDE_BUILD)/final.odb

# GDS by KLayout: the final DEF with the kit's own layouts of the cells and SRAMs
FDE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

$(FDE_FINAL)/fde.gds: $(FDE_FINAL)/fde.def flow/gds.py
	@date +%s > $(FDE_BUILD)/logs/gds.start
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd top=fde -rd technology=$(FDE_VIEWS)/sg13g2.lyt \
		-rd layer_map=$(FDE_VIEWS)/sg13g2.map \
		-rd lef_files="$(FDE_VIEWS)/lef/sg13g2_tech.lef $(FDE_VIEWS)/lef/sg13g2_stdcell.lef $(FDE_SRAMS:%=$(FDE_VIEWS)/lef/%.lef)" \
		-rd cell_files="$(FDE_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(FDE_SRAMS:%=$(FDE_KIT)/sg13g2_sram/gds/%.gds)" \
		-r flow/gds.py > $(FDE_BUILD)/logs/gds.log 2>&1 || { rm -f $@; exit 1; }

$(FDE_FINAL)/fde.png: $(FDE_FINAL)/fde.def flow/picture.tcl
	FLOW_DEF=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
		> $(FDE_BUILD)/logs/final_picture.log 2>&1

# The sign-off of the final layout from a clean checkout: every stage to the GDS, the ECO included, then the
# sign-off command on SIGNOFF_THREADS cores and the make targets of the project's own checks in SIGNOFF_SCRIPTS, on
# the sign-off run's extraction. All of them run even when one fails, and the last lines name each that failed.
SIGNOFF_OPTIONS ?= --record
SIGNOFF_THREADS ?= 8
signoff_final: final
	@rm -f $(FDE_BUILD)/signoff.failed $(CHECK_BUILD)/times.txt
	@date +%s > $(FDE_BUILD)/logs/signoff.start
	signoff run $(FDE_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) || echo "signoff run" >> $(FDE_BUILD)/signoff.failed
	for target in $(SIGNOFF_SCRIPTS); do $(MAKE) $$target CHECK_PARASITICS=signoff || echo $$target >> $(FDE_BUILD)/signoff.failed; done
	python3 scripts/stage_times.py $(FDE_BUILD)/logs build/signoff/fde build/checks > $(FDE_BUILD)/stage_times.txt
	@cat $(FDE_BUILD)/stage_times.txt
	@if test -s $(FDE_BUILD)/signoff.failed; then echo "failed:"; cat $(FDE_BUILD)/signoff.failed; exit 1; fi
	@echo "signoff: the sign-off run and every own check passed"

$(FDE_BUILD)/global.def: $(FDE_BUILD)/global.odb
$(FDE_BUILD)/placed.def: $(FDE_BUILD)/placed.odb

$(FDE_BUILD)/placed.png: $(FDE_BUILD)/placed.def flow/picture.tcl
	FLOW_DEF=$< FLOW_PICTURE=$@ FLOW_CELLS_ONLY=1 QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
		> $(FDE_BUILD)/logs/picture.log 2>&1

# floorplan and scan rules of the placed layout, or of the global placement with FDE_CHECKED
FDE_CHECKED ?= $(FDE_BUILD)/placed.def

check_floorplan: $(FDE_CHECKED)
	python3 scripts/check_floorplan.py --def $< $(FDE_SETTINGS:%=--settings %) \
		--floorplan $(FDE_BUILD)/reports/floorplan/floorplan.txt

# the check must fail on its small bad case
check_floorplan_self_test:
	python3 scripts/check_floorplan.py --self-test
