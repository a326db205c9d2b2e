# Alchiba-FDE block
.DEFAULT_GOAL := help
SHELL := /bin/bash

include flow/flow.mk
-include models/models.mk
include tools/equiv.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/density.mk

SIGNOFF_CONFIG := signoff/fde.toml

.PHONY: help ci model_check cases_check function layout_ci equiv early signoff

help:
	@echo "make ci            the project's test command (what CI runs)"
	@echo "make global_place  synthesis and layout through global placement"
	@echo "make detail_place  through detailed placement"
	@echo "make equiv         the last layout netlist against the RTL"
	@echo "make early         constraints and taps of the placed layout"
	@echo "make model         the protocol models (outside CI)"
	@echo "make handoff       the hand-off views of the final layout and its sign-off extraction"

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
