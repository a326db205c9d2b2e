# Release 1.6, the large-model derivative: its pins and feed points against releases 1.0 to 1.4.1
.PHONY: compare_pins_large compare_pins_exact_self_test feed_points_large feed_points_on_straps_self_test

LARGE_BUILD := build/fde-large

# every pin on every edge as in release 1.4.1's filled DEF, in the same outline
compare_pins_large:
	$(call need,$(PINS_BASE) $(LARGE_BUILD)/filled/fde.def)
	python3 scripts/compare_pins.py --exact --base $(PINS_BASE) --derived $(LARGE_BUILD)/filled/fde.def

# The bad derivative is 3.78 um taller, with one west pin a track lower and on another layer.
compare_pins_exact_self_test:
	python3 scripts/compare_pins.py --exact --base $(CHECK_CASES)/compare_pins_exact_bad/base.def \
		--derived $(CHECK_CASES)/compare_pins_exact_bad/derived.def \
		--expect $(CHECK_CASES)/compare_pins_exact_bad/expected_misses.txt

OWN_SELF_TESTS += compare_pins_exact_self_test

# Every feed point of the shared design description on a strap of its net in the layout in CHECK_DEF. The
# description has no VDD points at y = 1,900 um, which the rule would give below the die top, so the points that it
# lacks are noted and not judged.
feed_points_large:
	$(call need,$(CHECK_DEF) signoff/fde.design.toml)
	python3 scripts/feed_points.py check --on-straps --def $(CHECK_DEF) --design signoff/fde.design.toml

# The bad description has a point in the notch and one above the die, and lacks one.
feed_points_on_straps_self_test:
	python3 scripts/feed_points.py check --on-straps --def $(CHECK_CASES)/feed_points_bad/fde.def \
		--design $(CHECK_CASES)/feed_points_bad/fde.design.toml \
		--expect $(CHECK_CASES)/feed_points_bad/expected_misses_on_straps.txt

OWN_SELF_TESTS += feed_points_on_straps_self_test

# Releases 1.2 (the same clock and outline) and 1.4.1 (the same RTL base) against 1.6, each from this checkout's
# sign-off run and own checks after make signoff. RELEASE_TABLE_ROOT takes releases 1.2 and 1.4.1 from another
# checkout's build, such as the clone of a release run.
.PHONY: release_table_1.6
RELEASE_TABLE_ROOT ?= .

release_table_1.6:
	$(call need,$(RELEASE_TABLE_ROOT)/build/signoff/fde-lowpower/report.json \
		$(RELEASE_TABLE_ROOT)/build/signoff/fde-metal-eco/report.json build/signoff/fde-large/report.json)
	@mkdir -p build/checks_1.2 build/checks_1.4.1 build/checks_1.6
	$(MAKE) --no-print-directory -s layout_figures FDE_BUILD=build/fde-lowpower CHECK_DEF=build/fde-lowpower/final/fde.def \
		> build/checks_1.2/layout_figures.log
	$(MAKE) --no-print-directory -s layout_figures FDE_BUILD=build/fde-metal-eco CHECK_DEF=build/fde-metal-eco/final/fde.def \
		> build/checks_1.4.1/layout_figures.log
	$(MAKE) --no-print-directory -s layout_figures FDE_BUILD=$(LARGE_BUILD) CHECK_DEF=$(LARGE_BUILD)/final/fde.def \
		> build/checks_1.6/layout_figures.log
	python3 scripts/compare_releases.py --spare --layout --large --no-spares 1.2 \
		--release "1.2" $(RELEASE_TABLE_ROOT)/build/signoff/fde-lowpower/report.json build/checks_1.2 \
		build/fde-lowpower/final/fde.v \
		--release "1.4.1" $(RELEASE_TABLE_ROOT)/build/signoff/fde-metal-eco/report.json build/checks_1.4.1 \
		build/fde-metal-eco/final/fde.v \
		--release "1.6" build/signoff/fde-large/report.json build/checks_1.6 $(LARGE_BUILD)/final/fde.v \
		--out build/release_table_1.6.rst
