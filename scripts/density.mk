# Density of the final GDS by the kit's own density deck. Release 1.0 ships without fill, so its figures say how
# much the chip's fill must add over the block. The filled layout of release 1.1 must meet every rule but the
# TopMetal2 minimum, because TopMetal2 is the chip's (DENSITY_OPTIONS).
DENSITY_BUILD := $(CHECK_BUILD)/density
# The kit's decks run on the Python that carries its packages.
PYTHON_EXE ?= /opt/eda/bin/python3
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: density density_self_test density_filled_self_test

density:
	$(call need,$(CHECK_FINAL)/fde.gds)
	@rm -rf $(DENSITY_BUILD) && mkdir -p $(DENSITY_BUILD)
	$(PYTHON_EXE) $(DENSITY_DECK) --path=$(abspath $(CHECK_FINAL)/fde.gds) --topcell=fde --density_only \
		--density_thr=4 --run_dir=$(abspath $(DENSITY_BUILD)) > $(DENSITY_BUILD)/deck.log 2>&1 || true
	python3 scripts/density.py --log $(DENSITY_BUILD)/deck.log $(DENSITY_OPTIONS)

# The bad input is a deck report cut short after Metal4.
density_self_test:
	python3 scripts/density.py --log tests/cases/density_bad/deck.log --expect tests/cases/density_bad/expected_misses.txt

# The bad input of the strict form is a filled layout's report with Metal2 under its minimum and a window rule
# broken.
density_filled_self_test:
	python3 scripts/density.py --log tests/cases/density_filled_bad/deck.log --strict --allow TopMetal2=TM2.c \
		--expect tests/cases/density_filled_bad/expected_misses.txt

OWN_SELF_TESTS += density_self_test density_filled_self_test
