# Hand-off views of a layout for chip integration, into FDE_HANDOFF. Release 1.1 is the layout with metal fill
# in HANDOFF_FILLED. The sign-off command's extraction leaves the fill out, so release 1.1 takes our own
# extraction with the fill counted, in HANDOFF_OWN_EXTRACTION. Release 1.0 is the final layout without fill and
# takes the sign-off run's extraction in HANDOFF_SIGNOFF. Either extraction must be of the DEF as it is now.
HANDOFF_PARASITICS ?= $(if $(filter $(HANDOFF_FILLED),$(CHECK_FINAL)),filled,signoff)
ifeq ($(filter signoff filled,$(HANDOFF_PARASITICS)),)
$(error HANDOFF_PARASITICS is signoff or filled, not "$(HANDOFF_PARASITICS)")
endif
HANDOFF_RELEASE ?= $(if $(filter filled,$(HANDOFF_PARASITICS)),$(FILLED_RELEASE),1.0)
HANDOFF_SIGNOFF ?= $(if $(filter $(HANDOFF_FILLED),$(CHECK_FINAL)),build/signoff/$(FILLED_SIGNOFF_NAME),build/signoff/fde)
HANDOFF_OWN_EXTRACTION ?= $(CHECK_FINAL)/parasitics
HANDOFF_BUILD := $(CHECK_BUILD)/handoff
HANDOFF_MODES ?= func shift
HANDOFF_VIEWS_MODE := $(FDE_FUNC_SDC)
HANDOFF_FILES := fde.gds fde.v fde_physical.v fde.lef MANIFEST $(CHECK_CORNERS:%=fde_%.lib) \
	$(CHECK_CORNERS:%=fde_%.spef) $(HANDOFF_MODES:%=fde_%.sdc)
HANDOFF_LEF := $(FDE_VIEWS)/lef/sg13g2_stdcell.lef $(FDE_SRAMS:%=$(FDE_VIEWS)/lef/%.lef)
HANDOFF_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
KIT_CORNER_slow := slow_1p08V_125C
KIT_CORNER_typ := typ_1p20V_25C
KIT_CORNER_fast := fast_1p32V_m40C
handoff_spef = . $(FDE_HANDOFF)/fde_$(1).spef

# each corner's parasitics and the guard that they belong to the DEF $(1)
handoff_source_signoff = $(HANDOFF_SIGNOFF)/parasitics/$(KIT_CORNER_$(1)).spef
handoff_source_filled = $(HANDOFF_OWN_EXTRACTION)/$(1).spef
handoff_guard_signoff = python3 scripts/handoff.py extraction --def $(1) --signoff $(HANDOFF_SIGNOFF) --corners "$(CHECK_CORNERS)"
handoff_guard_filled = python3 scripts/handoff.py own_extraction --def $(1) --parasitics $(HANDOFF_OWN_EXTRACTION) \
	--corners "$(CHECK_CORNERS)"

.PHONY: handoff_filled handoff_1.0 handoff_views handoff_self_test pin_table

# Views, parasitics and constraints of a layout and its extraction: $(1) DEF, $(2) netlist, $(3) GDS.
# The models and the abstract are written from constraints without the board's driving cell and without case
# analysis, each corner in a session of its own, so that every arc of both modes is in the model. The clock
# arrivals, which place the constraints' reference register and give the insertion delay, are timed as sign-off
# times the block.
define handoff_run
	$(call handoff_guard_$(HANDOFF_PARASITICS),$(1))
	@mkdir -p $(FDE_HANDOFF) $(HANDOFF_BUILD)
	rm -f $(addprefix $(FDE_HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF_BUILD)/*
	cp $(3) $(FDE_HANDOFF)/fde.gds
	python3 scripts/handoff.py netlists --netlist $(2) --lef $(HANDOFF_LEF) --logical $(FDE_HANDOFF)/fde.v \
		--physical $(FDE_HANDOFF)/fde_physical.v --record $(HANDOFF_BUILD)/netlists.json
	$(foreach corner,$(CHECK_CORNERS),cp $(call handoff_source_$(HANDOFF_PARASITICS),$(corner)) $(FDE_HANDOFF)/fde_$(corner).spef
	)
	python3 scripts/views.py constraints --mode $(HANDOFF_VIEWS_MODE) --views-sdc $(HANDOFF_BUILD)/views.sdc \
		--measure-sdc $(HANDOFF_BUILD)/measure.sdc
	$(foreach corner,$(CHECK_CORNERS),$(call timing_run,scripts/views.tcl,$(corner),$(1),$(call handoff_spef,$(corner)),$(HANDOFF_BUILD)/views.sdc,$(HANDOFF_BUILD)/$(corner)_views)
	$(call timing_run,scripts/clock_tree.tcl,$(corner),$(1),$(call handoff_spef,$(corner)),$(FDE_FUNC_SDC),$(HANDOFF_BUILD)/$(corner)_clock)
	)
	python3 scripts/abstract_outline.py --def $(1) --lef $(HANDOFF_BUILD)/slow_views.lef --out $(FDE_HANDOFF)/fde.lef
	$(foreach mode,$(HANDOFF_MODES),python3 scripts/handoff.py constraints --def $(1) --mode $(MODE_SDC_$(mode)) --work $(HANDOFF_BUILD) --corners "$(CHECK_CORNERS)" --out $(FDE_HANDOFF)/fde_$(mode).sdc
	$(call timing_run,scripts/handoff.tcl,slow,$(1),$(call handoff_spef,slow),$(FDE_HANDOFF)/fde_$(mode).sdc,$(HANDOFF_BUILD)/$(mode)_constraints)
	)
	python3 scripts/handoff.py finish --def $(1) --gds $(3) --release $(HANDOFF_RELEASE) \
		--parasitics-source $(HANDOFF_PARASITICS) --parasitics $(HANDOFF_OWN_EXTRACTION) --signoff $(HANDOFF_SIGNOFF) \
		--layer-properties $(HANDOFF_LAYER_PROPERTIES) --handoff $(FDE_HANDOFF) --work $(HANDOFF_BUILD) \
		--corners "$(CHECK_CORNERS)" --modes "$(HANDOFF_MODES)"
endef

# From a checkout, the layout is built first. The filled layout of the build folder (release 1.1 in build/fde,
# release 1.2 in build/fde-lowpower) takes the fill and our own extraction of it.
handoff_filled: filled filled_extraction
	$(MAKE) --no-print-directory handoff_views CHECK_FINAL=$(HANDOFF_FILLED) HANDOFF_PARASITICS=filled

# Release 1.0. Without a sign-off run of the final layout, the sign-off command's timing group extracts it into
# a folder of its own, with the same extraction as a whole run.
HANDOFF_EXTRACTION := build/signoff/fde_extraction

handoff_1.0: $(if $(filter $(FDE_BUILD)/final,$(CHECK_FINAL)),final)
	$(call need,$(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_FINAL)/fde.gds)
	@if python3 scripts/handoff.py extraction --def $(CHECK_DEF) --signoff $(HANDOFF_SIGNOFF) \
			--corners "$(CHECK_CORNERS)" > /dev/null 2>&1; then \
		$(MAKE) --no-print-directory handoff_views HANDOFF_PARASITICS=signoff; \
	else \
		echo "handoff: no sign-off run of this layout in $(HANDOFF_SIGNOFF), extracting into $(HANDOFF_EXTRACTION)"; \
		signoff run $(FDE_SIGNOFF_CONFIG) --only slack -j 8 --out $(HANDOFF_EXTRACTION) > /dev/null \
			&& $(MAKE) --no-print-directory handoff_views HANDOFF_PARASITICS=signoff HANDOFF_SIGNOFF=$(HANDOFF_EXTRACTION); \
	fi

handoff_views:
	$(call need,$(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_FINAL)/fde.gds \
		$(if $(filter filled,$(HANDOFF_PARASITICS)),$(HANDOFF_OWN_EXTRACTION)/source.json,$(HANDOFF_SIGNOFF)/report.json))
	$(call handoff_run,$(CHECK_DEF),$(CHECK_NETLIST),$(CHECK_FINAL)/fde.gds)

# The bad sign-off record was made on another DEF than the small filled layout's, and has no parasitics. The bad
# own extraction names another DEF and holds the parasitics of another design. The bad netlist holds a fill cell
# with a connection and a cell that no LEF knows.
handoff_self_test:
	python3 scripts/handoff.py extraction --def $(CHECK_CASES)/handoff_bad/fde.def --signoff $(CHECK_CASES)/handoff_bad \
		--corners slow --expect $(CHECK_CASES)/handoff_bad/expected_misses.txt
	python3 scripts/handoff.py own_extraction --def $(CHECK_CASES)/clock_tree_bad/fde.def \
		--parasitics $(CHECK_CASES)/handoff_filled_bad --corners slow \
		--expect $(CHECK_CASES)/handoff_filled_bad/expected_misses.txt
	@mkdir -p $(CHECK_BUILD)/handoff_netlist_bad
	python3 scripts/handoff.py netlists --netlist $(CHECK_CASES)/handoff_netlist_bad/fde.v --lef $(HANDOFF_LEF) \
		--logical $(CHECK_BUILD)/handoff_netlist_bad/fde.v --physical $(CHECK_BUILD)/handoff_netlist_bad/fde_physical.v \
		--expect $(CHECK_CASES)/handoff_netlist_bad/expected_misses.txt

# pin table of the integration notes, from the final layout
pin_table:
	$(call need,$(CHECK_DEF))
	python3 scripts/pin_table.py --def $(CHECK_DEF) --out doc/pins_table.rst
