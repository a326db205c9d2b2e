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

# The pins of release 1.5 against those of release 1.4.1: north and south pins kept, west pins in order with the
# clock at the middle, none facing the notch
.PHONY: compare_pins compare_pins_self_test
PINS_BASE ?= build/fde-metal-eco/filled/fde.def

compare_pins:
	$(call need,$(PINS_BASE) $(COMPACT_BUILD)/filled/fde.def)
	python3 scripts/compare_pins.py --base $(PINS_BASE) --derived $(COMPACT_BUILD)/filled/fde.def

# The bad derivative has a north and a south pin moved, the clock off the middle and a pin on the east edge.
compare_pins_self_test:
	python3 scripts/compare_pins.py --base $(CHECK_CASES)/compare_pins_bad/base.def \
		--derived $(CHECK_CASES)/compare_pins_bad/derived.def --expect $(CHECK_CASES)/compare_pins_bad/expected_misses.txt

OWN_SELF_TESTS += compare_pins_self_test

# The layout's outline, rows, densities and global route use as figures for the tables of the run records.
# LAYOUT_BUILD is the folder of the stages that made the layout (release 1.4's for release 1.4.1).
.PHONY: layout_figures release_table_1.5
LAYOUT_BUILD ?= $(if $(FDE_ECO_BASE),$(FDE_ECO_BASE),$(FDE_BUILD))

layout_figures:
	$(call need,$(CHECK_DEF) $(LAYOUT_BUILD)/reports/floorplan/floorplan.txt $(LAYOUT_BUILD)/logs/groute.log)
	python3 scripts/layout_figures.py --def $(CHECK_DEF) --build $(LAYOUT_BUILD)

# Release 1.4.1 against release 1.5: release 1.4.1's sign-off and own figures from the table of its release run
# (run 26), whose layouts make metal_eco gives byte for byte, and its layout figures from that build
release_table_1.5:
	@mkdir -p build/checks_1.4.1
	$(MAKE) --no-print-directory -s layout_figures FDE_BUILD=build/fde-metal-eco CHECK_DEF=build/fde-metal-eco/final/fde.def \
		> build/checks_1.4.1/layout_figures.log
	$(MAKE) --no-print-directory -s layout_figures FDE_BUILD=$(COMPACT_BUILD) CHECK_DEF=$(COMPACT_BUILD)/final/fde.def \
		> build/checks_1.5/layout_figures.log
	python3 scripts/compare_releases.py --spare --layout \
		--recorded "1.4.1" runs/26_release_1_4_1.rst build/checks_1.4.1/layout_figures.log \
		--release "1.5" build/signoff/fde-compact/report.json build/checks_1.5 $(COMPACT_BUILD)/final/fde.v \
		--out build/release_table_1.5.rst

# The same table after make signoff, with both columns from this checkout's own sign-off runs and own checks
.PHONY: release_table_1.5_signoff
release_table_1.5_signoff:
	$(call need,build/signoff/fde-metal-eco/report.json build/signoff/fde-compact/report.json)
	@mkdir -p build/checks_1.4.1 build/checks_1.5
	$(MAKE) --no-print-directory -s layout_figures FDE_BUILD=build/fde-metal-eco CHECK_DEF=build/fde-metal-eco/final/fde.def \
		> build/checks_1.4.1/layout_figures.log
	$(MAKE) --no-print-directory -s layout_figures FDE_BUILD=$(COMPACT_BUILD) CHECK_DEF=$(COMPACT_BUILD)/final/fde.def \
		> build/checks_1.5/layout_figures.log
	python3 scripts/compare_releases.py --spare --layout \
		--release "1.4.1" build/signoff/fde-metal-eco/report.json build/checks_1.4.1 build/fde-metal-eco/final/fde.v \
		--release "1.5" build/signoff/fde-compact/report.json build/checks_1.5 $(COMPACT_BUILD)/final/fde.v \
		--out build/release_table_1.5_signoff.rst

# the README's picture: release 1.5's filled layout with its macros, notch, cells, spare islands and band
.PHONY: layout_png
layout_png:
	$(call need,$(COMPACT_BUILD)/filled/fde.def)
	python3 scripts/layout_picture.py --def $(COMPACT_BUILD)/filled/fde.def --png runs/layout.png --width 640
