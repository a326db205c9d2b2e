# Release 1.4: the spare cell islands of the layout in CHECK_DEF against the floorplan that placed them
.PHONY: spare_reach spare_reach_self_test

SPARE_START ?= $(FDE_BUILD)/floorplan.def
SPARE_FLOORPLAN ?= $(FDE_BUILD)/reports/floorplan/floorplan.txt
SPARE_LEF := $(FDE_VIEWS)/lef/sg13g2_stdcell.lef $(FDE_SRAMS:%=$(FDE_VIEWS)/lef/%.lef)
SPARE_USED ?=

# The floorplan's reach to an island's middle, plus half the island's 54.24 um row for where each kind sits
SPARE_LIMIT := $(shell awk '$$1 == "set" && $$2 == "spare_reach" { print $$3 + 27.12 }' flow/spare.tcl)

spare_reach:
	$(call need,$(CHECK_DEF) $(SPARE_START) $(SPARE_FLOORPLAN) $(SPARE_USED))
	python3 scripts/spare_reach.py --def $(CHECK_DEF) --start $(SPARE_START) $(SPARE_LEF:%=--lef %) \
		--floorplan $(SPARE_FLOORPLAN) --limit $(SPARE_LIMIT) $(if $(SPARE_USED),--used $(SPARE_USED))

# The bad layout's island 1 lacks its mux, one spare has moved, one input is on a logic net and one flop is
# behind a clock gate. Its used cell has a logic input, which is allowed.
spare_reach_self_test:
	python3 scripts/spare_reach.py --def $(CHECK_CASES)/spare_reach_bad/fde.def \
		--start $(CHECK_CASES)/spare_reach_bad/start.def --lef $(FDE_VIEWS)/lef/sg13g2_stdcell.lef --limit 200 \
		--used $(CHECK_CASES)/spare_reach_bad/used.txt --expect $(CHECK_CASES)/spare_reach_bad/expected_misses.txt

OWN_SELF_TESTS += spare_reach_self_test
