# Hand-off views of the final layout for chip integration, into FDE_HANDOFF. The parasitics are the sign-off
# run's extraction in HANDOFF_SIGNOFF, which must have been made on the final DEF as it is now.
HANDOFF_SIGNOFF ?= build/signoff/fde
HANDOFF_BUILD := $(CHECK_BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_VIEWS_MODE := constraints/fde_func.sdc
HANDOFF_FILES := fde.gds fde.v fde.lef MANIFEST $(CHECK_CORNERS:%=fde_%.lib) $(CHECK_CORNERS:%=fde_%.spef) \
	$(HANDOFF_MODES:%=fde_%.sdc)
KIT_CORNER_slow := slow_1p08V_125C
KIT_CORNER_typ := typ_1p20V_25C
KIT_CORNER_fast := fast_1p32V_m40C
handoff_spef = . $(FDE_HANDOFF)/fde_$(1).spef

.PHONY: handoff handoff_views handoff_self_test pin_table

# Views, parasitics and constraints of a layout and its sign-off run: $(1) DEF, $(2) netlist, $(3) GDS.
# The models and the abstract are written from constraints without the board's driving cell and without case
# analysis, each corner in a session of its own, so that every arc of both modes is in the model. The clock
# arrivals, which place the constraints' reference register and give the insertion delay, are timed as sign-off
# times the block.
define handoff_run
	python3 scripts/handoff.py extraction --def $(1) --signoff $(HANDOFF_SIGNOFF) --corners "$(CHECK_CORNERS)"
	@mkdir -p $(FDE_HANDOFF) $(HANDOFF_BUILD)
	rm -f $(addprefix $(FDE_HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF_BUILD)/*
	cp $(3) $(FDE_HANDOFF)/fde.gds
	cp $(2) $(FDE_HANDOFF)/fde.v
	$(foreach corner,$(CHECK_CORNERS),cp $(HANDOFF_SIGNOFF)/parasitics/$(KIT_CORNER_$(corner)).spef $(FDE_HANDOFF)/fde_$(corner).spef
	)
	python3 scripts/views.py constraints --mode $(HANDOFF_VIEWS_MODE) --views-sdc $(HANDOFF_BUILD)/views.sdc \
		--measure-sdc $(HANDOFF_BUILD)/measure.sdc
	$(foreach corner,$(CHECK_CORNERS),$(call timing_run,scripts/views.tcl,$(corner),$(1),$(call handoff_spef,$(corner)),$(HANDOFF_BUILD)/views.sdc,$(HANDOFF_BUILD)/$(corner)_views)
	$(call timing_run,scripts/clock_tree.tcl,$(corner),$(1),$(call handoff_spef,$(corner)),constraints/fde_func.sdc,$(HANDOFF_BUILD)/$(corner)_clock)
	)
	python3 scripts/abstract_outline.py --def $(1) --lef $(HANDOFF_BUILD)/slow_views.lef --out $(FDE_HANDOFF)/fde.lef
	$(foreach mode,$(HANDOFF_MODES),python3 scripts/handoff.py constraints --def $(1) --mode constraints/fde_$(mode).sdc --work $(HANDOFF_BUILD) --corners "$(CHECK_CORNERS)" --out $(FDE_HANDOFF)/fde_$(mode).sdc
	$(call timing_run,scripts/handoff.tcl,slow,$(1),$(call handoff_spef,slow),$(FDE_HANDOFF)/fde_$(mode).sdc,$(HANDOFF_BUILD)/$(mode)_constraints)
	)
	python3 scripts/handoff.py finish --def $(1) --signoff $(HANDOFF_SIGNOFF) --handoff $(FDE_HANDOFF) \
		--work $(HANDOFF_BUILD) --corners "$(CHECK_CORNERS)" --modes "$(HANDOFF_MODES)"
endef

# From a checkout, the layout is built first. Without a sign-off run of the final layout, the sign-off command's
# timing group extracts it into a folder of its own, with the same extraction as a whole run.
HANDOFF_EXTRACTION := build/signoff/fde_extraction

handoff: $(if $(filter build/fde/final,$(CHECK_FINAL)),final)
	$(call need,$(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_FINAL)/fde.gds)
	@if python3 scripts/handoff.py extraction --def $(CHECK_DEF) --signoff $(HANDOFF_SIGNOFF) \
			--corners "$(CHECK_CORNERS)" > /dev/null 2>&1; then \
		$(MAKE) --no-print-directory handoff_views; \
	else \
		echo "handoff: no sign-off run of this layout in $(HANDOFF_SIGNOFF), extracting into $(HANDOFF_EXTRACTION)"; \
		signoff run $(FDE_SIGNOFF_CONFIG) --only slack -j 8 --out $(HANDOFF_EXTRACTION) > /dev/null \
			&& $(MAKE) --no-print-directory handoff_views HANDOFF_SIGNOFF=$(HANDOFF_EXTRACTION); \
	fi

handoff_views:
	$(call need,$(HANDOFF_SIGNOFF)/report.json)
	$(call handoff_run,$(CHECK_DEF),$(CHECK_NETLIST),$(CHECK_FINAL)/fde.gds)

# The bad sign-off record was made on another DEF than the small layout's.
handoff_self_test:
	python3 scripts/handoff.py extraction --def $(CHECK_CASES)/clock_tree_bad/fde.def --signoff $(CHECK_CASES)/handoff_bad \
		--corners slow --expect $(CHECK_CASES)/handoff_bad/expected_misses.txt

# pin table of the integration notes, from the final layout
pin_table:
	$(call need,$(CHECK_DEF))
	python3 scripts/pin_table.py --def $(CHECK_DEF) --out doc/pins_table.rst
