# Alchiba-FDE block
.DEFAULT_GOAL := help
SHELL := /bin/bash

# make signoff: release 1.0, then the filled block of release 1.1, then release 1.2 from its own build folder,
# each with its own checks
SIGNOFF_SCRIPTS ?= own_checks_self_test own_checks density filled_signoff lowpower_signoff
LOWPOWER_BUILD := build/fde-lowpower

include flow/flow.mk
-include models/models.mk
include tools/equiv.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/handoff.mk
include scripts/density.mk
include scripts/seam.mk
include eco/fill.mk
include scripts/lowpower.mk

SIGNOFF_CONFIG := signoff/fde.toml

.PHONY: help ci model_check cases_check function layout_ci equiv early signoff lowpower lowpower_function \
	lowpower_signoff handoff handoff_1.1

help:
	@echo "make ci            the project's test command (what CI runs)"
	@echo "make global_place  synthesis and layout through global placement"
	@echo "make detail_place  through detailed placement"
	@echo "make equiv         the last layout netlist against the RTL"
	@echo "make early         constraints and taps of the placed layout"
	@echo "make model         the protocol models (outside CI)"
	@echo "make lowpower      release 1.2 with its fill, in $(LOWPOWER_BUILD)"
	@echo "make handoff       the hand-off views of release 1.2 into $(LOWPOWER_BUILD)/handoff: the filled"
	@echo "                   layout and our own extraction of it, because the sign-off extraction leaves the fill out"
	@echo "make handoff_1.1   the hand-off views of release 1.1 into build/fde/handoff, in the same way"
	@echo "make handoff_1.0   the hand-off views of release 1.0 into build/fde/handoff: the final layout and its"
	@echo "                   sign-off extraction"
	@echo "make signoff       every release from a clean checkout, each signed off with its own checks"
	@echo "Targets of a release 1.2 layout take FDE_BUILD=$(LOWPOWER_BUILD). The own checks take CHECK_FINAL"
	@echo "for the filled layout, and the final one by default."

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

handoff:
	$(MAKE) --no-print-directory FDE_BUILD=$(LOWPOWER_BUILD) handoff_filled

handoff_1.1:
	$(MAKE) --no-print-directory FDE_BUILD=build/fde handoff_filled
