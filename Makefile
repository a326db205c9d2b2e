# Alchiba-FDE block
.DEFAULT_GOAL := help
SHELL := /bin/bash

# make signoff: release 1.0, then the filled block of release 1.1 and its own checks
SIGNOFF_SCRIPTS ?= own_checks_self_test own_checks density filled_signoff

include flow/flow.mk
-include models/models.mk
include tools/equiv.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/density.mk
include scripts/seam.mk
include eco/fill.mk

SIGNOFF_CONFIG := signoff/fde.toml

.PHONY: help ci model_check cases_check function layout_ci equiv early signoff

help:
	@echo "make ci            the project's test command (what CI runs)"
	@echo "make global_place  synthesis and layout through global placement"
	@echo "make detail_place  through detailed placement"
	@echo "make equiv         the last layout netlist against the RTL"
	@echo "make early         constraints and taps of the placed layout"
	@echo "make model         the protocol models (outside CI)"
	@echo "make handoff       the hand-off views of release 1.1: the layout with metal fill and our own"
	@echo "                   extraction of it, because the sign-off extraction leaves the fill out"
	@echo "make handoff_1.0   the hand-off views of release 1.0: the final layout and its sign-off extraction"
	@echo "                   Both write build/fde/handoff. The own checks take CHECK_FINAL=build/fde/filled"
	@echo "                   for release 1.1 and build/fde/final, the default, for release 1.0."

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
