# Release 1.1: fill on the routed database of release 1.0, as an ECO. The release 1.0 stages and their
# database stay as they are, and every step here starts from build/fde/final. Release 1.2 is filled by the same
# ECO in its own build folder.
include tools/eco.mk

FILL_BUILD := $(FDE_BUILD)/filled
FILL_START := $(FDE_FINAL)/fde.def $(FDE_FINAL)/fde.gds $(FDE_BUILD)/final.odb
FILL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PYTHON_FILL := PYTHONPATH=eco python3

# No fill within these distances of the die edge, in um. Each is the kit's largest spacing from the layer's
# fill to anything on that layer, so that an abutted copy, or the chip's own fill, is legal against it. Metal
# keeps the 1 um that the block's own metal keeps from the north and south edges.
FILL_MARGIN_FRONT := 1.1
FILL_MARGIN_METAL := 1.0
FILL_MARGIN_TOP := 3.0

.PHONY: filled filled_extraction fill_only fill_only_self_test filled_signoff filled_checks

filled: $(FILL_BUILD)/fde.def $(FILL_BUILD)/fde.gds $(FILL_BUILD)/fde.v
filled_extraction: $(FILL_BUILD)/parasitics/source.json

# The final GDS follows the database. The final DEF's rule has no recipe, so within one make run it does not pass a
# new database on to the GDS, and the fill would be drawn around the wires of the GDS before.
$(FDE_FINAL)/fde.gds: $(FDE_BUILD)/final.odb

$(FILL_BUILD)/inputs.sum: $(FILL_START) FORCE
	@mkdir -p $(FILL_BUILD)/logs
	$(call sums,$(FILL_START) eco/fill.mk eco/fill_input.py eco/fill_metal.py eco/fill_front.py eco/fill_collect.py \
		eco/fill_gds.py eco/fill_keepouts.py eco/fill_db.tcl eco/fill_extract.tcl eco/fill_corners.py flow/gds.py tools/eco.mk \
		$(FDE_RELEASE_FILES))

# Clock wires keep this far from metal fill on their own layer, in um. With fill at the kit's 0.42 um the clock
# insertion delay grew by 180 ps and the port registers spread to 88 of their 100 ps at the typical corner; 2 um
# took back 80 ps but left Metal2 under the kit's 35%, and 1 um takes back 55 ps with Metal2 at 38%. The link
# channel and the SRAM read buses keep the kit's 0.42 um, because the fill took only 11 of the 111 ps of input
# hold and 33 of the 815 ps of the SRAM read path (run 12).
FILL_CLOCK_CLEARANCE := 1.0
FILL_LEF := $(FDE_VIEWS)/lef/sg13g2_tech.lef $(FDE_VIEWS)/lef/sg13g2_stdcell.lef $(FDE_SRAMS:%=$(FDE_VIEWS)/lef/%.lef)

$(FILL_BUILD)/keepouts.txt: $(FILL_BUILD)/inputs.sum
	@mkdir -p $(FILL_BUILD)/logs && date +%s > $(FILL_BUILD)/logs/fill.start
	$(PYTHON_FILL) eco/fill_keepouts.py --def $(FDE_FINAL)/fde.def $(FILL_LEF:%=--lef %) \
		--layer-map $(FDE_VIEWS)/sg13g2.map --clock $(FILL_CLOCK_CLEARANCE) --out $@ \
		> $(FILL_BUILD)/logs/keepouts.log 2>&1 || { rm -f $@; exit 1; }

# TopMetal1 by the kit's own fill tool, which fills only inside a seal ring: a ring around the die stands in,
# and no-fill marks keep TopMetal2 empty and the edge band clear.
$(FILL_BUILD)/kit.gds: $(FILL_BUILD)/inputs.sum
	$(PYTHON_FILL) eco/fill_input.py --gds $(FDE_FINAL)/fde.gds --def $(FDE_FINAL)/fde.def \
		--margins TopMetal1=$(FILL_MARGIN_TOP),TopMetal2=2000 --out $(FILL_BUILD)/marked.gds
	cd $(FILL_BUILD) && PDK=ihp-sg13g2 KLAYOUT_PATH=$(FILL_KIT) klayout -n sg13g2 -zz \
		-r $(FILL_KIT)/tech/scripts/filler.py -rd output_file=kit.gds -rd no_activ -rd no_metal marked.gds \
		> logs/kit.log 2>&1 || { rm -f kit.gds; exit 1; }

# Metal1 to Metal5, a layer a process. FILL_DENSE names layers filled to the most that the rules allow in place of
# tiles (release 1.5).
FILL_METALS := Metal1 Metal2 Metal3 Metal4 Metal5
FILL_DENSE ?=

$(FILL_BUILD)/metal.txt: $(FILL_BUILD)/keepouts.txt
	for layer in $(FILL_METALS); do \
		( $(PYTHON_FILL) eco/fill_metal.py --gds $(FDE_FINAL)/fde.gds --def $(FDE_FINAL)/fde.def \
			--margin $(FILL_MARGIN_METAL) --keepouts $< --layer $$layer $(FILL_DENSE:%=--dense %) --out $(FILL_BUILD)/$$layer.txt \
			> $(FILL_BUILD)/logs/$$layer.log 2>&1; echo $$? > $(FILL_BUILD)/logs/$$layer.status ) & \
	done; wait
	for layer in $(FILL_METALS); do \
		test "$$(cat $(FILL_BUILD)/logs/$$layer.status)" = 0 || { echo "metal fill failed on $$layer"; exit 1; }; \
		cat $(FILL_BUILD)/logs/$$layer.log; \
	done
	cat $(FILL_METALS:%=$(FILL_BUILD)/%.txt) > $@

$(FILL_BUILD)/front.gds: $(FILL_BUILD)/inputs.sum
	$(PYTHON_FILL) eco/fill_front.py --gds $(FDE_FINAL)/fde.gds --def $(FDE_FINAL)/fde.def \
		--margin $(FILL_MARGIN_FRONT) --out $@ > $(FILL_BUILD)/logs/front.log 2>&1 || { rm -f $@; exit 1; }
	cat $(FILL_BUILD)/logs/front.log

# the metal fill into the database
$(FILL_BUILD)/fde.odb: $(FILL_BUILD)/metal.txt $(FILL_BUILD)/kit.gds
	$(PYTHON_FILL) eco/fill_collect.py --metal $(FILL_BUILD)/metal.txt --kit-gds $(FILL_BUILD)/kit.gds \
		--out $(FILL_BUILD)/boxes.txt
	FILL_START=$(FDE_BUILD)/final.odb FILL_BOXES=$(FILL_BUILD)/boxes.txt FILL_OUTPUT=$(FILL_BUILD)/fde \
		$(call layout_script,eco/fill_db.tcl,$(FILL_BUILD)/logs/database) || { rm -f $@; exit 1; }

$(FILL_BUILD)/fde.def $(FILL_BUILD)/fde.v: $(FILL_BUILD)/fde.odb

# The GDS is streamed again from the filled DEF, as the release GDS was, and the front-end fill and the
# boundary are added to it.
$(FILL_BUILD)/fde.gds: $(FILL_BUILD)/fde.def $(FILL_BUILD)/front.gds
	klayout -zz -rd def_file=$< -rd gds_file=$(FILL_BUILD)/streamed.gds -rd top=fde \
		-rd technology=$(FDE_VIEWS)/sg13g2.lyt -rd layer_map=$(FDE_VIEWS)/sg13g2.map \
		-rd lef_files="$(FDE_VIEWS)/lef/sg13g2_tech.lef $(FDE_VIEWS)/lef/sg13g2_stdcell.lef $(FDE_SRAMS:%=$(FDE_VIEWS)/lef/%.lef)" \
		-rd cell_files="$(FDE_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(FDE_SRAMS:%=$(FDE_KIT)/sg13g2_sram/gds/%.gds)" \
		-r flow/gds.py > $(FILL_BUILD)/logs/gds.log 2>&1 || { rm -f $@; exit 1; }
	$(PYTHON_FILL) eco/fill_gds.py --streamed $(FILL_BUILD)/streamed.gds --front $(FILL_BUILD)/front.gds \
		--def $< --out $@ >> $(FILL_BUILD)/logs/gds.log 2>&1 || { rm -f $@; exit 1; }
	rm -f $(FILL_BUILD)/streamed.gds

# The sign-off command's extraction leaves the fill out, so the filled layout is extracted here too, once,
# and each corner takes the capacitance scale that sign-off gives it.
FILL_CORNER_SCALES := slow=1.12 typ=1 fast=0.88

$(FILL_BUILD)/parasitics/source.json: $(FILL_BUILD)/fde.odb
	@mkdir -p $(@D)
	FILL_DATABASE=$< FILL_SPEF=$(@D)/extracted.spef \
		$(call layout_script,eco/fill_extract.tcl,$(FILL_BUILD)/logs/extraction) || { rm -f $@; exit 1; }
	$(PYTHON_FILL) eco/fill_corners.py --spef $(@D)/extracted.spef --scales "$(FILL_CORNER_SCALES)" \
		--def $(FILL_BUILD)/fde.def --out $(@D)

$(FILL_BUILD)/fde.png: $(FILL_BUILD)/fde.def flow/picture.tcl
	FLOW_DEF=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
		> $(FILL_BUILD)/logs/picture.log 2>&1

# The filled DEF is the release 1.0 DEF with a FILLS section of boxes on the filled layers, and nothing else.
fill_only:
	$(call need,$(FDE_FINAL)/fde.def $(FILL_BUILD)/fde.def)
	python3 scripts/fill_only.py --start $(FDE_FINAL)/fde.def --filled $(FILL_BUILD)/fde.def

# The bad input has a wire cut short and a fill box on TopMetal2.
fill_only_self_test:
	python3 scripts/fill_only.py --start $(CHECK_CASES)/fill_only_bad/start.def \
		--filled $(CHECK_CASES)/fill_only_bad/filled.def --expect $(CHECK_CASES)/fill_only_bad/expected_misses.txt

OWN_SELF_TESTS += fill_only_self_test

# Sign-off of a filled release (1.1, or 1.2 with its settings from flow/lowpower.mk): its configuration, then the
# own checks on the filled layout with our own extraction, into build/checks_1.1 or build/checks_1.2. The run may
# end OPEN only on the rows of signoff/pending, which the sign-off command holds to what fails.
FILLED_RELEASE ?= 1.1
FILLED_SIGNOFF_CONFIG ?= signoff/fde-filled.toml
FILLED_SIGNOFF_NAME ?= fde-filled
FILLED_CHECKS := fill_only own_checks density seam_drc $(FILLED_EXTRA_CHECKS)
FILLED_CHECK_BUILD ?= build/checks_1.1
FILLED_DENSITY := --strict --allow TopMetal2=TM2.c

filled_signoff: filled filled_extraction
	date +%s > $(FILL_BUILD)/logs/signoff.start
	failed=""; signoff run $(FILLED_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) || failed="signoff run"; \
	$(MAKE) --no-print-directory filled_checks CHECK_FINAL=$(FILL_BUILD) CHECK_PARASITICS=filled \
		CHECK_BUILD=$(FILLED_CHECK_BUILD) DENSITY_OPTIONS="$(FILLED_DENSITY)" || failed="$$failed, own checks"; \
	if [ -n "$$failed" ]; then echo "release $(FILLED_RELEASE) failed: $$failed"; exit 1; fi

filled_checks:
	$(call run_each,$(FILLED_CHECKS),own checks of release $(FILLED_RELEASE))

# Metal2 and its fill over the whole die, with the TopMetal1 straps, for the run records
$(FILL_BUILD)/fill.png: $(FILL_BUILD)/fde.gds eco/fill_picture.py
	klayout -zz -r eco/fill_picture.py -rd gds=$< -rd layers=$(FDE_VIEWS)/sg13g2.lyp -rd picture=$@ \
		-rd "shown=10/0 10/22 126/0" -rd width=800 > $(FILL_BUILD)/logs/fill_picture.log 2>&1
