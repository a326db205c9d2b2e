# Release 1.6, the large-model derivative: its pins and feed points against releases 1.0 to 1.4.1
.PHONY: compare_pins_large compare_pins_exact_self_test feed_points_large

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

# the shared design description's feed points against the straps of the layout in CHECK_DEF
feed_points_large:
	$(call need,$(CHECK_DEF) signoff/fde.design.toml)
	python3 scripts/feed_points.py check --def $(CHECK_DEF) --design signoff/fde.design.toml
