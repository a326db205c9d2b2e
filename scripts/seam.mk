# The kit's DRC deck on a strip across the seam of two abutted copies, as the column places them
SEAM_BUILD := $(CHECK_BUILD)/seam_drc
SEAM_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: seam_drc seam_drc_self_test

seam_drc:
	$(call need,$(CHECK_FINAL)/fde.gds)
	@rm -rf $(SEAM_BUILD)
	python3 scripts/seam_drc.py --gds $(CHECK_FINAL)/fde.gds --work $(SEAM_BUILD) --deck $(SEAM_DECK) \
		--python $(PYTHON_EXE)

# The bad inputs are blocks of the die's size, of releases 1.0 to 1.4.1 and of release 1.5, with a few fill shapes
# and wires at their north and south edges, built from text, so the self-test needs no layout. The check takes
# each die height from the block's outline.
seam_drc_self_test:
	@rm -rf $(SEAM_BUILD)_bad $(SEAM_BUILD)_compact_bad
	python3 scripts/seam_drc.py --boxes $(CHECK_CASES)/seam_drc_bad/block.txt --work $(SEAM_BUILD)_bad \
		--deck $(SEAM_DECK) --python $(PYTHON_EXE) --expect $(CHECK_CASES)/seam_drc_bad/expected_misses.txt
	python3 scripts/seam_drc.py --boxes $(CHECK_CASES)/seam_drc_compact_bad/block.txt --work $(SEAM_BUILD)_compact_bad \
		--deck $(SEAM_DECK) --python $(PYTHON_EXE) --expect $(CHECK_CASES)/seam_drc_compact_bad/expected_misses.txt

OWN_SELF_TESTS += seam_drc_self_test
