# The project's own checks, on the final layout unless CHECK_FINAL or one of the files below is given
include tools/checks.mk

CHECK_BUILD := build/checks
CHECK_FINAL ?= $(FDE_BUILD)/final
HANDOFF_FILLED := $(FDE_BUILD)/filled
CHECK_NETLIST ?= $(CHECK_FINAL)/fde.v
CHECK_DEF ?= $(CHECK_FINAL)/fde.def
CHECK_CASES := tests/cases
SRAM_MODELS := $(FDE_SRAMS:%=tb/models/%.sv)
# the bench's file list for runs on a netlist, which the release's SRAM models may extend
NETLIST_BENCH ?= tb/fde_bench.f

# The checks name the layout's files without depending on them, so that a check never starts a layout stage.
# A missing file fails the check.
need = @for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done

.PHONY: own_checks own_checks_self_test scan_shift scan_shift_self_test four_state four_state_netlist \
	four_state_self_test passthrough passthrough_self_test clock_tree_check clock_tree_check_self_test views_check \
	views_check_self_test abstract_self_test abutment abutment_self_test utilization

# scan shift through every chain: $(1) netlist, $(2) work folder, $(3) misses that a bad input must give
define scan_shift_run
	@mkdir -p $(2)
	python3 scripts/scan_shift.py prepare --netlist $(1) $(addprefix --model ,$(SRAM_MODELS)) --work $(2)
	$(call simulate,$(2)/files.f,scan_shift_tb,,$(2)/sim.log)
	python3 scripts/scan_shift.py judge --work $(2) --log $(2)/sim.log $(if $(3),--expect $(3))
endef

scan_shift:
	$(call need,$(CHECK_NETLIST))
	$(call scan_shift_run,$(CHECK_NETLIST),$(CHECK_BUILD)/scan_shift)

# The bad netlist has eight short chains, one cut, one inverted and one too long.
scan_shift_self_test:
	$(call scan_shift_run,$(CHECK_CASES)/scan_shift_bad/fde.v,$(CHECK_BUILD)/scan_shift_bad,$(CHECK_CASES)/scan_shift_bad/expected_misses.txt)

# four states from X: $(1) options of the prepare step, $(2) work folder, $(3) misses that a bad input must give
define four_state_run
	@mkdir -p $(2)
	python3 scripts/four_state.py prepare $(1) $(addprefix --model ,$(SRAM_MODELS)) --work $(2)
	$(call simulate,$(2)/files.f,four_state_tb,,$(2)/sim.log)
	python3 scripts/four_state.py judge --work $(2) --log $(2)/sim.log $(if $(3),--expect $(3))
endef

four_state:
	$(call four_state_run,--design $(FDE_DESIGN),$(CHECK_BUILD)/four_state)

four_state_netlist:
	$(call need,$(CHECK_NETLIST))
	$(call four_state_run,--netlist $(CHECK_NETLIST),$(CHECK_BUILD)/four_state_netlist)

# The bad input is the RTL with the reset of the up-link's credit count taken out.
four_state_self_test:
	$(call four_state_run,--patch $(CHECK_CASES)/four_state_bad/credit_reset_removed.patch,$(CHECK_BUILD)/four_state_bad,$(CHECK_CASES)/four_state_bad/expected_misses.txt)

# pass-through latency of the bench's passthrough run: $(1) netlist, $(2) work folder
define passthrough_run
	@mkdir -p $(2)
	python3 scripts/passthrough.py prepare --netlist $(1) --bench $(NETLIST_BENCH) --work $(2)
	$(call simulate,$(2)/files.f,fde_tb,+test=passthrough,$(2)/sim.log)
	python3 scripts/passthrough.py judge --log $(2)/sim.log
endef

passthrough: $(NETLIST_BENCH)
	$(call need,$(CHECK_NETLIST))
	$(call passthrough_run,$(CHECK_NETLIST),$(CHECK_BUILD)/passthrough)

# The bad input is a bench log with a latency of four edges.
passthrough_self_test:
	python3 scripts/passthrough.py judge --log $(CHECK_CASES)/passthrough_bad/bench.log \
		--expect $(CHECK_CASES)/passthrough_bad/expected_misses.txt

# Timing sessions read one corner each. The block's parasitics are a SPEF for each corner, or "estimate" to
# take them from the placement while no routed layout exists. The layout writes one extraction, which then
# serves every corner. CHECK_PARASITICS=signoff takes the sign-off run's extraction of each corner instead,
# which is only right while that run's layout is still the final one. CHECK_PARASITICS=filled takes our own
# extraction of a filled layout, beside its DEF, and is the default for the filled layout.
CHECK_CORNERS := slow typ fast
CHECK_PARASITICS ?= $(if $(filter $(HANDOFF_FILLED),$(CHECK_FINAL)),filled,layout)
ifeq ($(CHECK_PARASITICS),signoff)
CHECK_SPEF_slow ?= build/signoff/fde/parasitics/slow_1p08V_125C.spef
CHECK_SPEF_typ ?= build/signoff/fde/parasitics/typ_1p20V_25C.spef
CHECK_SPEF_fast ?= build/signoff/fde/parasitics/fast_1p32V_m40C.spef
else ifeq ($(CHECK_PARASITICS),filled)
CHECK_SPEF_slow ?= $(CHECK_FINAL)/parasitics/slow.spef
CHECK_SPEF_typ ?= $(CHECK_FINAL)/parasitics/typ.spef
CHECK_SPEF_fast ?= $(CHECK_FINAL)/parasitics/fast.spef
else
CHECK_SPEF_slow ?= $(CHECK_FINAL)/fde.spef
CHECK_SPEF_typ ?= $(CHECK_FINAL)/fde.spef
CHECK_SPEF_fast ?= $(CHECK_FINAL)/fde.spef
endif
CHECK_SPEF := $(sort $(filter-out estimate,$(foreach corner,$(CHECK_CORNERS),$(CHECK_SPEF_$(corner)))))
spef_of = $(if $(filter estimate,$(CHECK_SPEF_$(1))),estimate,. $(CHECK_SPEF_$(1)))
estimated = estimate
FDE_HANDOFF ?= $(FDE_BUILD)/handoff

# $(1) script, $(2) corner, $(3) DEF, $(4) parasitics, $(5) constraints, $(6) output and log without suffix,
# $(7) netlists and $(8) their top in place of a DEF, $(9) a block's Liberty
define timing_run
	TIMING_CORNER=$(2) TIMING_DEF=$(3) TIMING_SPEF="$(4)" TIMING_SDC="$(5)" TIMING_OUT=$(6).txt \
		TIMING_NETLIST="$(7)" TIMING_TOP=$(8) TIMING_LIBERTY="$(9)" TIMING_VIEWS=$(FDE_HANDOFF) \
		$(call time_layout,$(1),$(6).log)
endef

# clock tree: $(1) DEF, $(2) parasitics of a corner by $(call ...,CORNER), $(3) constraints, $(4) work folder,
# $(5) misses that a bad input must give
define clock_tree_run
	@mkdir -p $(4)
	$(foreach corner,$(CHECK_CORNERS),$(call timing_run,scripts/clock_tree.tcl,$(corner),$(1),$(call $(2),$(corner)),$(3),$(4)/$(corner))
	)
	python3 scripts/clock_tree.py --work $(4) $(if $(5),--expect $(5))
endef

clock_tree_check:
	$(call need,$(CHECK_DEF) $(CHECK_SPEF))
	$(call clock_tree_run,$(CHECK_DEF),spef_of,$(FDE_FUNC_SDC),$(CHECK_BUILD)/clock_tree)

# The bad input is a small layout whose input register hangs behind five delay cells.
clock_tree_check_self_test:
	$(call clock_tree_run,$(CHECK_CASES)/clock_tree_bad/fde.def,estimated,$(CHECK_CASES)/clock_tree_bad/fde.sdc,$(CHECK_BUILD)/clock_tree_bad,$(CHECK_CASES)/clock_tree_bad/expected_misses.txt)

# Each model against the block in each mode, both timed with the same constraints, and the abstract against the
# layout: $(1) DEF, $(2) netlist, $(3) parasitics of a corner by $(call ...,CORNER), $(4) modes, each with its
# constraints in the variable $(5)_NAME, $(6) views folder, $(7) work folder, $(8) corners, $(9) options of the
# abstract's check, $(10) misses that a bad input must give. Each mode is timed with ideal inputs, as the models
# are written, and with the board's driving cell, as sign-off times the block.
VIEWS_CONTEXTS := ideal driven

define views_check_run
	@mkdir -p $(7)
	python3 scripts/views.py wrapper --netlist $(2) --wrapper $(7)/wrapper.v
	$(foreach mode,$(4),python3 scripts/views.py constraints --mode $($(5)_$(mode)) --views-sdc $(7)/views_$(mode).sdc --measure-sdc $(7)/measure_$(mode)_ideal.sdc --driven-sdc $(7)/measure_$(mode)_driven.sdc
	)
	$(foreach corner,$(8),$(foreach mode,$(foreach base,$(4),$(VIEWS_CONTEXTS:%=$(base)_%)),$(call timing_run,scripts/port_timing.tcl,$(corner),$(1),$(call $(3),$(corner)),$(7)/measure_$(mode).sdc,$(7)/$(corner)_$(mode)_block)
	$(call timing_run,scripts/port_timing.tcl,$(corner),,,$(7)/measure_$(mode).sdc,$(7)/$(corner)_$(mode)_model,$(7)/wrapper.v,fde_model,$(6)/fde_$(corner).lib)
	))
	python3 scripts/views.py judge --views $(6) --def $(1) --work $(7) --corners "$(8)" \
		--modes "$(foreach base,$(4),$(VIEWS_CONTEXTS:%=$(base)_%))" $(9) $(if $(10),--expect $(10))
endef

MODE_SDC_func := $(FDE_FUNC_SDC)
MODE_SDC_shift := constraints/fde_shift.sdc
LAYER_MAP := $(FDE_VIEWS)/sg13g2.map

# The views of the hand-off against the final layout, with the hand-off's parasitics at each corner
views_check:
	$(call need,$(CHECK_DEF) $(CHECK_NETLIST) $(FDE_HANDOFF)/fde.gds $(FDE_HANDOFF)/MANIFEST \
		$(CHECK_CORNERS:%=$(FDE_HANDOFF)/fde_%.spef))
	$(call views_check_run,$(CHECK_DEF),$(CHECK_NETLIST),handoff_spef,func shift,MODE_SDC,$(FDE_HANDOFF),$(CHECK_BUILD)/views_check,$(CHECK_CORNERS),--gds $(FDE_HANDOFF)/fde.gds --layer-map $(LAYER_MAP) --manifest $(FDE_HANDOFF)/MANIFEST)

# The bad input is a slow model of the small clocked layout whose setup at data_in was raised by 0.1 ns.
BAD_SDC_func := $(CHECK_CASES)/clock_tree_bad/fde.sdc

views_check_self_test:
	$(call views_check_run,$(CHECK_CASES)/clock_tree_bad/fde.def,$(CHECK_CASES)/clock_tree_bad/fde.v,estimated,func,BAD_SDC,$(CHECK_CASES)/views_check_bad,$(CHECK_BUILD)/views_check_bad,slow,,$(CHECK_CASES)/views_check_bad/expected_misses.txt)

# The bad abstract of a small notched layout lacks the outline, has moved a pin, obstructs the notch and takes
# the chip's layer. Its GDS is streamed from its DEF as the final GDS is.
abstract_self_test:
	@mkdir -p $(CHECK_BUILD)/abstract_bad
	klayout -zz -rd def_file=$(CHECK_CASES)/abstract_bad/fde.def -rd gds_file=$(CHECK_BUILD)/abstract_bad/fde.gds \
		-rd top=fde -rd technology=$(FDE_VIEWS)/sg13g2.lyt -rd layer_map=$(LAYER_MAP) \
		-rd lef_files="$(FDE_VIEWS)/lef/sg13g2_tech.lef $(FDE_VIEWS)/lef/sg13g2_stdcell.lef" \
		-rd cell_files="$(FDE_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds" \
		-r flow/gds.py > $(CHECK_BUILD)/abstract_bad/gds.log 2>&1
	python3 scripts/views.py judge --views $(CHECK_CASES)/abstract_bad --def $(CHECK_CASES)/abstract_bad/fde.def \
		--gds $(CHECK_BUILD)/abstract_bad/fde.gds --layer-map $(LAYER_MAP) --work $(CHECK_BUILD)/abstract_bad \
		--corners "" --expect $(CHECK_CASES)/abstract_bad/expected_misses.txt

# Two copies of the hand-off's netlist abutted north to south with no logic between them, timed flat. The pair's
# parasitics are each copy's under its instance, with each seam net joined where the pins meet: $(1) block
# netlist, $(2) the block's parasitics of a corner by $(call ...,CORNER), or nothing, $(3) modes, $(4) their
# constraints, $(5) work folder, $(6) misses that a bad input must give
ABUTMENT_CORNERS := slow fast
handoff_block_spef = $(FDE_HANDOFF)/fde_$(1).spef

define abutment_run
	@mkdir -p $(5)
	python3 scripts/abutment.py top --netlist $(1) --top $(5)/fde_pair.v --modes $(3) --sdc $(4) --work $(5)
	$(if $(2),$(foreach corner,$(ABUTMENT_CORNERS),python3 scripts/abutment.py parasitics --netlist $(1) --spef $(call $(2),$(corner)) --out $(5)/pair_$(corner).spef --work $(5)
	))
	$(foreach mode,$(3),$(foreach corner,$(ABUTMENT_CORNERS),$(call timing_run,scripts/abutment.tcl,$(corner),,$(if $(2),. $(5)/pair_$(corner).spef),$(5)/pair_$(mode).sdc,$(5)/$(mode)_$(corner),$(1) $(5)/fde_pair.v,fde_pair)
	))
	python3 scripts/abutment.py judge --modes $(3) --corners $(ABUTMENT_CORNERS) --work $(5) $(if $(6),--expect $(6))
endef

abutment:
	$(call need,$(FDE_HANDOFF)/MANIFEST $(FDE_HANDOFF)/fde.v $(ABUTMENT_CORNERS:%=$(FDE_HANDOFF)/fde_%.spef))
	@grep "^release \|^def \|^parasitics " $(FDE_HANDOFF)/MANIFEST
	$(call abutment_run,$(FDE_HANDOFF)/fde.v,handoff_block_spef,func shift,$(FDE_FUNC_SDC) constraints/fde_shift.sdc,$(CHECK_BUILD)/abutment)

# The bad input is a small block whose input register is clocked long after its output register.
abutment_self_test:
	$(call abutment_run,$(CHECK_CASES)/abutment_bad/fde.v,,func,$(CHECK_CASES)/abutment_bad/fde.sdc,$(CHECK_BUILD)/abutment_bad,$(CHECK_CASES)/abutment_bad/expected_misses.txt)

# Utilization over the notched core, by the floorplan check. That check counts every component as logic and
# reads wiring points as pins, so it gets a copy of the layout without fill cells and wires.
# the floorplan's figures, which release 1.4.1 takes from the release 1.4 floorplan that it keeps
FLOORPLAN_REPORT ?= $(FDE_BUILD)/reports/floorplan/floorplan.txt

utilization:
	$(call need,$(CHECK_DEF) $(FLOORPLAN_REPORT))
	@mkdir -p $(CHECK_BUILD)/utilization
	python3 scripts/strip_layout.py $(CHECK_DEF) $(CHECK_BUILD)/utilization/fde.def
	python3 scripts/check_floorplan.py --def $(CHECK_BUILD)/utilization/fde.def $(FDE_SETTINGS:%=--settings %) \
		--floorplan $(FLOORPLAN_REPORT)

# Setup and hold slack and the electrical limits in both modes at every corner: $(1) DEF, $(2) parasitics of a
# corner by $(call ...,CORNER), $(3) modes, each with its constraints in $(4)_NAME, $(5) work folder, $(6) corners,
# $(7) misses that a bad input must give
define slack_run
	@mkdir -p $(5)
	$(foreach corner,$(6),$(foreach mode,$(3),$(call timing_run,scripts/timing_summary.tcl,$(corner),$(1),$(call $(2),$(corner)),$($(4)_$(mode)),$(5)/$(mode)_$(corner))
	))
	python3 scripts/slack_check.py --work $(5) --modes "$(3)" --corners "$(6)" $(if $(7),--expect $(7))
endef

slack_check:
	$(call need,$(CHECK_DEF) $(CHECK_SPEF))
	$(call slack_run,$(CHECK_DEF),spef_of,func shift,MODE_SDC,$(CHECK_BUILD)/slack_check,$(CHECK_CORNERS))

# The bad input is the small clocked layout at a 0.2 ns period with a slew limit that no pin meets.
BAD_SLACK_SDC_func := $(CHECK_CASES)/slack_check_bad/fde.sdc

slack_check_self_test:
	$(call slack_run,$(CHECK_CASES)/clock_tree_bad/fde.def,estimated,func,BAD_SLACK_SDC,$(CHECK_BUILD)/slack_check_bad,slow,$(CHECK_CASES)/slack_check_bad/expected_misses.txt)

# Every check on the layout in CHECK_FINAL, after the hand-off of its release is written. Each runs to its end,
# prints its misses and figures, and keeps its log.
OWN_CHECKS := scan_shift four_state four_state_netlist passthrough clock_tree_check slack_check views_check abutment \
	utilization
OWN_SELF_TESTS := scan_shift_self_test four_state_self_test passthrough_self_test clock_tree_check_self_test \
	views_check_self_test abstract_self_test abutment_self_test handoff_self_test check_floorplan_self_test \
	slack_check_self_test

define run_each
	@mkdir -p $(CHECK_BUILD)
	@failed=""; for target in $(1); do \
		started=$$SECONDS; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target > $(CHECK_BUILD)/$$target.log 2>&1 \
			|| failed="$$failed $$target"; \
		echo "$$target $$((SECONDS - started))" >> $(CHECK_BUILD)/times.txt; \
		grep -h "^FIGURE \|^MISS \|^PASS [a-z ]*utilization:\|^self-test\|^[a-z_]*: [0-9]* misses\|^missing " $(CHECK_BUILD)/$$target.log \
			| sed "s/^/$$target: /"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(2) failed:$$failed (logs in $(CHECK_BUILD))"; exit 1; fi; \
	echo "$(2): all of $(words $(1)) passed"
endef

own_checks: $(if $(filter $(HANDOFF_FILLED),$(CHECK_FINAL)),handoff_filled,handoff_1.0)
	$(call run_each,$(OWN_CHECKS),own checks)

# each check on its bad input, which it must fail on exactly the planted faults
own_checks_self_test:
	$(call run_each,$(OWN_SELF_TESTS),own checks' self-tests)

# The bench's twelve runs on the RTL with the monitors bound inside the design (tile banks, refinement timing,
# track table), which the sign-off bench may not reach. Four runs go side by side.
BENCH_WORK := $(CHECK_BUILD)/bench_monitors
BENCH_RUNS := $(shell python3 scripts/bench_monitors.py runs | cut -d' ' -f1)
bench_plusargs = $(shell python3 scripts/bench_monitors.py runs | grep '^$(1) ' | cut -d' ' -f2-)

.PHONY: bench_monitors bench_monitors_self_test path_groups path_groups_self_test sram_inputs

$(BENCH_WORK)/%.log: FORCE
	@mkdir -p $(@D)
	$(call simulate,tb/fde_bench.f,fde_tb,$(call bench_plusargs,$*) +period_ns=8.7,$@)

bench_monitors:
	@rm -rf $(BENCH_WORK)
	-$(MAKE) --no-print-directory -j 4 $(addprefix $(BENCH_WORK)/,$(addsuffix .log,$(BENCH_RUNS)))
	python3 scripts/bench_monitors.py judge --work $(BENCH_WORK)

# The bad logs: one run ends in an assertion of the tile bank monitor, one has no log and one timed out.
bench_monitors_self_test:
	python3 scripts/bench_monitors.py judge --work $(CHECK_CASES)/bench_monitors_bad \
		--expect $(CHECK_CASES)/bench_monitors_bad/expected_misses.txt

OWN_CHECKS += bench_monitors
OWN_SELF_TESTS += bench_monitors_self_test
OWN_SELF_TESTS += path_groups_self_test sdc_grade_self_test

# The functional constraints of the 125 MHz grade are those of 8.70 ns with the core clock at 8.00 ns.
.PHONY: sdc_grade sdc_grade_self_test
sdc_grade:
	python3 scripts/sdc_grade.py --base constraints/fde_func.sdc --grade constraints/fde_func_125.sdc --period 8.00

# The bad copy has the clock at 8.10 ns and an up-link budget of 2.9 ns.
sdc_grade_self_test:
	python3 scripts/sdc_grade.py --base constraints/fde_func.sdc --grade $(CHECK_CASES)/sdc_grade_bad/fde_func_125.sdc \
		--period 8.00 --expect $(CHECK_CASES)/sdc_grade_bad/expected_misses.txt

# Setup and hold paths by path group (scripts/path_groups.py), in both modes at the slow and fast corners, for the
# run records: the worst of each group and the twenty worst setup endpoints
PATH_GROUP_WORK := $(CHECK_BUILD)/path_groups
define path_lists_run
	$(foreach corner,slow fast,$(foreach mode,func shift,$(call timing_run,scripts/path_list.tcl,$(corner),$(CHECK_DEF),$(call spef_of,$(corner)),$(MODE_SDC_$(mode)),$(PATH_GROUP_WORK)/$(mode)_$(corner))
	))
endef

path_groups:
	$(call need,$(CHECK_DEF) $(CHECK_SPEF))
	@mkdir -p $(PATH_GROUP_WORK)
	$(path_lists_run)
	python3 scripts/path_groups.py --out $(PATH_GROUP_WORK)/groups.txt \
		--lists $(foreach corner,slow fast,$(foreach mode,func shift,$(mode)_$(corner)=$(PATH_GROUP_WORK)/$(mode)_$(corner).txt))

# Every SRAM input's worst setup and hold, and the bank arbiter's address paths in full, at the slow and fast
# corners, for the run records
define sram_inputs_run
	$(foreach corner,slow fast,$(call timing_run,scripts/sram_inputs.tcl,$(corner),$(CHECK_DEF),$(call spef_of,$(corner)),$(MODE_SDC_func),$(PATH_GROUP_WORK)/sram_$(corner))
	)
endef

sram_inputs:
	$(call need,$(CHECK_DEF) $(CHECK_SPEF))
	@mkdir -p $(PATH_GROUP_WORK)
	rm -f $(PATH_GROUP_WORK)/sram_*.txt.paths
	$(sram_inputs_run)
	@for corner in slow fast; do test "$$(cat $(PATH_GROUP_WORK)/sram_$$corner.log.status)" = 0 \
		|| { echo "sram_inputs: the $$corner session failed"; exit 1; }; grep -v "^#" $(PATH_GROUP_WORK)/sram_$$corner.txt; done

# The bad lists: one stops before its end, one holds a line that does not parse.
path_groups_self_test:
	@for list in $(CHECK_CASES)/path_groups_bad/*.txt; do \
		if python3 scripts/path_groups.py --lists bad=$$list > $(CHECK_BUILD)/path_groups_bad.log 2>&1; then \
			echo "path_groups: $$list passed"; exit 1; fi; \
		cat $(CHECK_BUILD)/path_groups_bad.log; \
	done; echo "self-test path_groups: every bad list failed"

# the ten worst setup endpoints of the functional mode at the slow corner, for the run records
worst_paths:
	$(call need,$(CHECK_DEF) $(CHECK_SPEF))
	@mkdir -p $(CHECK_BUILD)/worst_paths
	$(call timing_run,scripts/worst_paths.tcl,slow,$(CHECK_DEF),$(call spef_of,slow),$(FDE_FUNC_SDC),$(CHECK_BUILD)/worst_paths/func_slow)
	@test "$$(cat $(CHECK_BUILD)/worst_paths/func_slow.log.status)" = 0 && head -10 $(CHECK_BUILD)/worst_paths/func_slow.txt
