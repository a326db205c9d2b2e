# Density of the final GDS by the kit's own density deck. The block ships without fill, so the figures say
# how much the chip's fill must add over the block.
DENSITY_BUILD := build/checks/density
# The kit's decks run on the Python that carries its packages.
PYTHON_EXE ?= /opt/eda/bin/python3
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: density density_self_test

density:
	$(call need,$(CHECK_FINAL)/fde.gds)
	@rm -rf $(DENSITY_BUILD) && mkdir -p $(DENSITY_BUILD)
	$(PYTHON_EXE) $(DENSITY_DECK) --path=$(abspath $(CHECK_FINAL)/fde.gds) --topcell=fde --density_only \
		--density_thr=4 --run_dir=$(abspath $(DENSITY_BUILD)) > $(DENSITY_BUILD)/deck.log 2>&1 || true
	python3 scripts/density.py --log $(DENSITY_BUILD)/deck.log

# The bad input is a deck report cut short after Metal4.
density_self_test:
	python3 scripts/density.py --log tests/cases/density_bad/deck.log --expect tests/cases/density_bad/expected_misses.txt

OWN_SELF_TESTS += density_self_test
