# Release 1.5, the compact derivative: the design description with its feed points, and the density map
.PHONY: feed_points feed_points_check feed_points_self_test density_map

COMPACT_BUILD := build/fde-compact
COMPACT_DESIGN := signoff/fde-compact.design.toml

# The design description of release 1.5 from the shared one, with the feed points of the IR-drop run on the straps
# of the compact layout's power grid (run again when the grid or the outline changes, and commit the result)
feed_points:
	$(call need,$(COMPACT_BUILD)/pdn.def)
	python3 scripts/feed_points.py write --def $(COMPACT_BUILD)/pdn.def --base signoff/fde.design.toml \
		--design $(COMPACT_DESIGN)

# the committed description against the straps of the layout in CHECK_DEF
feed_points_check:
	$(call need,$(CHECK_DEF) $(COMPACT_DESIGN))
	python3 scripts/feed_points.py check --def $(CHECK_DEF) --design $(COMPACT_DESIGN)

# The bad description of a small notched layout has a point in the notch, one above the die and one missing.
feed_points_self_test:
	python3 scripts/feed_points.py check --def $(CHECK_CASES)/feed_points_bad/fde.def \
		--design $(CHECK_CASES)/feed_points_bad/fde.design.toml --expect $(CHECK_CASES)/feed_points_bad/expected_misses.txt

OWN_SELF_TESTS += feed_points_self_test

# the cell density of a placed layout (DENSITY_DEF) in bins, over the central band and the rest, and its map
DENSITY_DEF ?= $(FDE_BUILD)/global.def
density_map:
	$(call need,$(DENSITY_DEF))
	python3 scripts/density_map.py --def $(DENSITY_DEF) --png $(basename $(DENSITY_DEF))_density.png
