# Alchiba-FDE block
.DEFAULT_GOAL := help
SHELL := /bin/bash

# make signoff: every release, each with its own checks (see the rule below)
LOWPOWER_BUILD := build/fde-lowpower
GRADE125_BUILD := build/fde-125

include flow/flow.mk
-include models/models.mk
include tools/equiv.mk
include scripts/checks.mk
include scripts/scan_enable.mk
include scripts/spare.mk
include scripts/compact.mk
include scripts/large.mk
include eco/metal_eco/bench.mk
include eco/large/bench.mk
include scripts/power.mk
include scripts/handoff.mk
include scripts/density.mk
include scripts/seam.mk
include eco/fill.mk
include scripts/findings.mk
include scripts/lowpower.mk

SIGNOFF_CONFIG := signoff/fde.toml

# make signoff builds and signs off every release, each with its own checks. It first builds the layouts one after
# the other, each at the layout tool's pinned thread count (release 1.0 and its fill, release 1.2, release 1.3,
# release 1.4 and the ECO of release 1.4.1 on it, release 1.5, release 1.6), then signs them off in two lanes side
# by side, each on seven of the machine's fifteen cores: releases 1.0, 1.1, 1.2 and 1.5 (1.0 and 1.1 share build/fde
# and its hand-off folder), and releases 1.3, 1.4, 1.4.1 and 1.6. One sign-off run holds about 9 GB of its own besides its
# tools; three side by side ran out of the machine's 47 GB, two fit. The memory in use is logged every 30 seconds into
# build/signoff_lanes/memory.log.
SIGNOFF_LANES := signoff_1.0_1.1_1.2_1.5 signoff_1.3_1.4_1.4.1_1.6
SIGNOFF_LANE_THREADS := 7
LANE_LOGS := build/signoff_lanes

signoff_builds:
	$(MAKE) --no-print-directory final filled filled_extraction
	$(MAKE) --no-print-directory lowpower
	$(MAKE) --no-print-directory grade125
	$(MAKE) --no-print-directory spare
	$(MAKE) --no-print-directory metal_eco
	$(MAKE) --no-print-directory compact
	$(MAKE) --no-print-directory large

signoff:
	@rm -rf $(LANE_LOGS) && mkdir -p $(LANE_LOGS)
	@started=$$(date +%s); $(MAKE) --no-print-directory signoff_builds > $(LANE_LOGS)/builds.log 2>&1 \
		|| { echo "signoff failed: the layouts did not build (log $(LANE_LOGS)/builds.log)"; tail -20 $(LANE_LOGS)/builds.log; exit 1; }; \
		echo "== layouts built one after the other in $$(( ($$(date +%s) - started) / 60 )) minutes (log $(LANE_LOGS)/builds.log)"
	@( while true; do echo "$$(date +%s) $$(free -m | awk '/^Mem:/ {print $$3}')"; sleep 30; done ) > $(LANE_LOGS)/memory.log & \
	sampler=$$!; \
	for lane in $(SIGNOFF_LANES); do \
		( started=$$(date +%s); \
		  $(MAKE) --no-print-directory $$lane SIGNOFF_THREADS=$(SIGNOFF_LANE_THREADS) > $(LANE_LOGS)/$$lane.log 2>&1; \
		  echo "$$? $$(( $$(date +%s) - started ))" > $(LANE_LOGS)/$$lane.status ) & \
	done; wait $$(jobs -p | grep -v "^$$sampler$$"); kill $$sampler; \
	echo "== memory in use at most $$(sort -k2 -n $(LANE_LOGS)/memory.log | tail -1 | cut -d' ' -f2) MB of $$(free -m | awk '/^Mem:/ {print $$2}') MB (log $(LANE_LOGS)/memory.log)"
	@failed=""; for lane in $(SIGNOFF_LANES); do \
		read status seconds < $(LANE_LOGS)/$$lane.status; \
		echo "== $$lane: exit $$status, $$((seconds / 60)) minutes (log $(LANE_LOGS)/$$lane.log)"; \
		grep -h "^SIGNOFF \|^release .* failed\|own checks.*: all of\|own checks.* failed\|^failed:\|^signoff: " $(LANE_LOGS)/$$lane.log; \
		test "$$status" = 0 || failed="$$failed $$lane"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; echo "signoff: every lane passed"

# releases 1.0, 1.1, 1.2 and 1.5 in turn, and releases 1.3, 1.4, 1.4.1 and 1.6; each runs even if one before it fails
signoff_1.0_1.1_1.2_1.5:
	@status=0; $(MAKE) --no-print-directory signoff_final || status=1; \
	$(MAKE) --no-print-directory filled_signoff || status=1; \
	$(MAKE) --no-print-directory lowpower_signoff || status=1; \
	$(MAKE) --no-print-directory compact_signoff || status=1; exit $$status

signoff_1.3_1.4_1.4.1_1.6:
	@status=0; $(MAKE) --no-print-directory grade125_signoff || status=1; \
	$(MAKE) --no-print-directory spare_signoff || status=1; \
	$(MAKE) --no-print-directory metal_eco_signoff || status=1; \
	$(MAKE) --no-print-directory large_signoff || status=1; exit $$status

.PHONY: help ci model_check cases_check function layout_ci equiv early signoff lowpower lowpower_function \
	lowpower_signoff grade125 grade125_function grade125_signoff handoff handoff_1.4 handoff_1.3 handoff_1.2 handoff_1.1 signoff_1.0 \
	signoff_1.0_1.1_1.2_1.5 signoff_1.3_1.4_1.4.1_1.6 signoff_builds spare spare_signoff metal_eco_rtl metal_eco metal_eco_signoff \
	compact compact_signoff handoff_1.5 large large_rtl large_function large_signoff handoff_1.6

help:
	@echo "make ci            the project's test command (what CI runs)"
	@echo "make global_place  synthesis and layout through global placement"
	@echo "make detail_place  through detailed placement"
	@echo "make equiv         the last layout netlist against the RTL"
	@echo "make early         constraints and taps of the placed layout"
	@echo "make model         the protocol models (outside CI)"
	@echo "make lowpower      release 1.2 with its fill, in $(LOWPOWER_BUILD)"
	@echo "make grade125      release 1.3, the 125 MHz grade, with its fill, in $(GRADE125_BUILD)"
	@echo "make spare         release 1.4, release 1.3 with spare cell islands, with its fill, in build/fde-spare"
	@echo "make metal_eco     release 1.4.1, the metal-only ECO on the routed release 1.4, with its fill, in"
	@echo "                   build/fde-metal-eco"
	@echo "make compact       release 1.5, the compact derivative of release 1.4.1, with its fill, in build/fde-compact"
	@echo "make handoff_1.5   the hand-off views of release 1.5 into build/fde-compact/handoff, as for release 1.4.1"
	@echo "make large         release 1.6, the large-model derivative of release 1.4.1, with its fill, in build/fde-large"
	@echo "make large_bench   the locked bench and release 1.6's copy of it on the release 1.6 RTL"
	@echo "make handoff_1.6   the hand-off views of release 1.6 into build/fde-large/handoff, as for release 1.4.1"
	@echo "make handoff       the hand-off views of release 1.4.1 into build/fde-metal-eco/handoff: the filled"
	@echo "                   layout and our own extraction of it, because the sign-off extraction leaves the fill out,"
	@echo "                   with the constraints of both clock periods"
	@echo "make handoff_1.4   the hand-off views of release 1.4 into build/fde-spare/handoff, in the same way"
	@echo "make handoff_1.3   the hand-off views of release 1.3 into $(GRADE125_BUILD)/handoff, in the same way"
	@echo "make handoff_1.2   the hand-off views of release 1.2 into $(LOWPOWER_BUILD)/handoff, in the same way"
	@echo "make handoff_1.1   the hand-off views of release 1.1 into build/fde/handoff, in the same way"
	@echo "make handoff_1.0   the hand-off views of release 1.0 into build/fde/handoff: the final layout and its"
	@echo "                   sign-off extraction"
	@echo "make signoff       every release from a clean checkout, each signed off with its own checks"
	@echo "Targets of a release 1.2 layout take FDE_BUILD=$(LOWPOWER_BUILD), of release 1.3 FDE_BUILD=$(GRADE125_BUILD)."
	@echo "The own checks take CHECK_FINAL for the filled layout, and the final one by default."

# reference model and generated cases
model_check:
	python3 model/test_model.py

cases_check:
	python3 model/gen_cases.py --check

# testbench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/fde_function

# constraints and taps of the globally placed layout
early: $(FDE_BUILD)/global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FDE_BUILD)/global.def

ci:
	bash scripts/ci_steps.sh

# release 1.2, from its own build folder
lowpower:
	$(MAKE) --no-print-directory FDE_BUILD=$(LOWPOWER_BUILD) filled filled_extraction

# the testbench, coverage and mutants on the patched RTL of release 1.2
lowpower_function:
	$(MAKE) --no-print-directory FDE_BUILD=$(LOWPOWER_BUILD) lowpower_rtl
	signoff run signoff/fde-lowpower.toml --only lock,design,bench,coverage,mutants --out build/signoff/fde-lowpower_function

lowpower_signoff:
	$(MAKE) --no-print-directory FDE_BUILD=$(LOWPOWER_BUILD) filled_signoff

# release 1.3, the 125 MHz grade, from its own build folder
grade125:
	$(MAKE) --no-print-directory FDE_BUILD=$(GRADE125_BUILD) filled filled_extraction

# the testbench, coverage and mutants on the patched RTL, with the bench clocked at 8.00 ns
grade125_function:
	$(MAKE) --no-print-directory FDE_BUILD=$(GRADE125_BUILD) lowpower_rtl
	signoff run signoff/fde-125.toml --only lock,design,bench,coverage,mutants --out build/signoff/fde-125_function

grade125_signoff:
	$(MAKE) --no-print-directory FDE_BUILD=$(GRADE125_BUILD) filled_signoff

handoff:
	$(MAKE) --no-print-directory FDE_BUILD=build/fde-metal-eco synth
	$(MAKE) --no-print-directory FDE_BUILD=build/fde-metal-eco handoff_filled

handoff_1.4:
	$(MAKE) --no-print-directory FDE_BUILD=build/fde-spare handoff_filled

handoff_1.3:
	$(MAKE) --no-print-directory FDE_BUILD=$(GRADE125_BUILD) handoff_filled

handoff_1.2:
	$(MAKE) --no-print-directory FDE_BUILD=$(LOWPOWER_BUILD) handoff_filled

handoff_1.1:
	$(MAKE) --no-print-directory FDE_BUILD=build/fde handoff_filled

# release 1.4, the spare cells, from its own build folder
SPARE_BUILD := build/fde-spare
METAL_ECO_BUILD := build/fde-metal-eco

spare:
	$(MAKE) --no-print-directory FDE_BUILD=$(SPARE_BUILD) filled filled_extraction

spare_signoff:
	$(MAKE) --no-print-directory FDE_BUILD=$(SPARE_BUILD) filled_signoff

# release 1.4.1, the metal-only ECO on the routed database of release 1.4
metal_eco_rtl:
	$(MAKE) --no-print-directory FDE_BUILD=$(METAL_ECO_BUILD) lowpower_rtl

# its fresh synthesis, the reference of the equivalence check, then the ECO and the fill
metal_eco:
	$(MAKE) --no-print-directory FDE_BUILD=$(METAL_ECO_BUILD) synth
	$(MAKE) --no-print-directory FDE_BUILD=$(METAL_ECO_BUILD) filled filled_extraction

metal_eco_signoff:
	$(MAKE) --no-print-directory FDE_BUILD=$(METAL_ECO_BUILD) synth
	$(MAKE) --no-print-directory FDE_BUILD=$(METAL_ECO_BUILD) filled_signoff

# release 1.5, the compact derivative: release 1.4.1's RTL synthesized afresh and laid out in a shorter outline

compact:
	$(MAKE) --no-print-directory FDE_BUILD=$(COMPACT_BUILD) filled filled_extraction

compact_signoff:
	$(MAKE) --no-print-directory FDE_BUILD=$(COMPACT_BUILD) filled_signoff

handoff_1.5:
	$(MAKE) --no-print-directory FDE_BUILD=$(COMPACT_BUILD) handoff_filled

# release 1.6, the large-model derivative: release 1.4.1's RTL with a node store of two 1024x64 macros, laid out
# at 8.70 ns in the outline of releases 1.0 to 1.4.1
large:
	$(MAKE) --no-print-directory FDE_BUILD=$(LARGE_BUILD) filled filled_extraction

large_rtl:
	$(MAKE) --no-print-directory FDE_BUILD=$(LARGE_BUILD) lowpower_rtl

# the testbench copy of release 1.6 with coverage and mutants on its RTL
large_function:
	$(MAKE) --no-print-directory FDE_BUILD=$(LARGE_BUILD) lowpower_rtl
	$(MAKE) --no-print-directory large_bench_copy
	signoff run signoff/fde-large.toml --only lock,design,bench,coverage,mutants --out build/signoff/fde-large_function

large_signoff:
	$(MAKE) --no-print-directory large_bench_copy
	$(MAKE) --no-print-directory FDE_BUILD=$(LARGE_BUILD) filled_signoff

handoff_1.6:
	$(MAKE) --no-print-directory FDE_BUILD=$(LARGE_BUILD) handoff_filled
