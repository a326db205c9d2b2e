# The project's own checks, on the final layout unless CHECK_FINAL or one of the files below is given
include tools/checks.mk

CHECK_BUILD := build/checks
CHECK_FINAL ?= build/fde/final
CHECK_NETLIST ?= $(CHECK_FINAL)/fde.v
CHECK_DEF ?= $(CHECK_FINAL)/fde.def
CHECK_CASES := tests/cases
SRAM_MODELS := tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv

# The checks name the layout's files without depending on them, so that a check never starts a layout stage.
# A missing file fails the check.
need = @for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done

.PHONY: own_checks own_checks_self_test views scan_shift scan_shift_self_test four_state four_state_netlist \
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
	$(call four_state_run,--design designs/fde.json,$(CHECK_BUILD)/four_state)

four_state_netlist:
	$(call need,$(CHECK_NETLIST))
	$(call four_state_run,--netlist $(CHECK_NETLIST),$(CHECK_BUILD)/four_state_netlist)

# The bad input is the RTL with the reset of the up-link's credit count taken out.
four_state_self_test:
	$(call four_state_run,--patch $(CHECK_CASES)/four_state_bad/credit_reset_removed.patch,$(CHECK_BUILD)/four_state_bad,$(CHECK_CASES)/four_state_bad/expected_misses.txt)

# pass-through latency of the bench's passthrough run: $(1) netlist, $(2) work folder
define passthrough_run
	@mkdir -p $(2)
	python3 scripts/passthrough.py prepare --netlist $(1) --work $(2)
	$(call simulate,$(2)/files.f,fde_tb,+test=passthrough,$(2)/sim.log)
	python3 scripts/passthrough.py judge --log $(2)/sim.log
endef

passthrough:
	$(call need,$(CHECK_NETLIST))
	$(call passthrough_run,$(CHECK_NETLIST),$(CHECK_BUILD)/passthrough)

# The bad input is a bench log with a latency of four edges.
passthrough_self_test:
	python3 scripts/passthrough.py judge --log $(CHECK_CASES)/passthrough_bad/bench.log \
		--expect $(CHECK_CASES)/passthrough_bad/expected_misses.txt

# Timing sessions read one corner each. The block's parasitics are a SPEF for each corner, or "estimate" to
# take them from the placement while no routed layout exists. The layout writes one extraction, which then
# serves every corner. CHECK_PARASITICS=signoff takes the sign-off run's extraction of each corner instead,
# which is only right while that run's layout is still the final one.
CHECK_CORNERS := slow typ fast
CHECK_PARASITICS ?= layout
ifeq ($(CHECK_PARASITICS),signoff)
CHECK_SPEF_slow ?= build/signoff/fde/parasitics/slow_1p08V_125C.spef
CHECK_SPEF_typ ?= build/signoff/fde/parasitics/typ_1p20V_25C.spef
CHECK_SPEF_fast ?= build/signoff/fde/parasitics/fast_1p32V_m40C.spef
else
CHECK_SPEF_slow ?= $(CHECK_FINAL)/fde.spef
CHECK_SPEF_typ ?= $(CHECK_FINAL)/fde.spef
CHECK_SPEF_fast ?= $(CHECK_FINAL)/fde.spef
endif
CHECK_SPEF := $(sort $(filter-out estimate,$(foreach corner,$(CHECK_CORNERS),$(CHECK_SPEF_$(corner)))))
spef_of = $(if $(filter estimate,$(CHECK_SPEF_$(1))),estimate,. $(CHECK_SPEF_$(1)))
estimated = estimate
FDE_HANDOFF ?= build/fde/views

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
	$(call clock_tree_run,$(CHECK_DEF),spef_of,constraints/fde_func.sdc,$(CHECK_BUILD)/clock_tree)

# The bad input is a small layout whose input register hangs behind five delay cells.
clock_tree_check_self_test:
	$(call clock_tree_run,$(CHECK_CASES)/clock_tree_bad/fde.def,estimated,$(CHECK_CASES)/clock_tree_bad/fde.sdc,$(CHECK_BUILD)/clock_tree_bad,$(CHECK_CASES)/clock_tree_bad/expected_misses.txt)

# Liberty models at each corner, each from a session of its own, and the abstract, into FDE_HANDOFF:
# $(1) DEF, $(2) parasitics of a corner by $(call ...,CORNER), $(3) mode constraints, $(4) work folder
VIEWS_MODE ?= constraints/fde_func.sdc

define views_run
	@mkdir -p $(FDE_HANDOFF) $(4)
	python3 scripts/views.py constraints --mode $(3) --views-sdc $(4)/views.sdc --measure-sdc $(4)/measure.sdc
	$(foreach corner,$(CHECK_CORNERS),$(call timing_run,scripts/views.tcl,$(corner),$(1),$(call $(2),$(corner)),$(4)/views.sdc,$(4)/$(corner)_views)
	)
	python3 scripts/abstract_outline.py --def $(1) --lef $(4)/slow_views.lef --out $(FDE_HANDOFF)/fde.lef
endef

views:
	$(call need,$(CHECK_DEF) $(CHECK_SPEF))
	$(call views_run,$(CHECK_DEF),spef_of,$(VIEWS_MODE),$(CHECK_BUILD)/views)

# Each model against the block, both timed with the same constraints: $(1) DEF, $(2) netlist, $(3) parasitics,
# $(4) mode constraints, $(5) views folder, $(6) work folder, $(7) corners, $(8) misses that a bad input must give
define views_check_run
	@mkdir -p $(6)
	python3 scripts/views.py constraints --mode $(4) --views-sdc $(6)/views.sdc --measure-sdc $(6)/measure.sdc
	python3 scripts/views.py wrapper --netlist $(2) --wrapper $(6)/wrapper.v
	$(foreach corner,$(7),$(call timing_run,scripts/port_timing.tcl,$(corner),$(1),$(call $(3),$(corner)),$(6)/measure.sdc,$(6)/$(corner)_block)
	$(call timing_run,scripts/port_timing.tcl,$(corner),,,$(6)/measure.sdc,$(6)/$(corner)_model,$(6)/wrapper.v,fde_model,$(5)/fde_$(corner).lib)
	)
	python3 scripts/views.py judge --views $(5) --def $(1) --work $(6) --corners "$(7)" $(if $(8),--expect $(8))
endef

views_check:
	$(call need,$(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_SPEF))
	$(call views_check_run,$(CHECK_DEF),$(CHECK_NETLIST),spef_of,constraints/fde_func.sdc,$(FDE_HANDOFF),$(CHECK_BUILD)/views_check,$(CHECK_CORNERS))

# The bad input is a slow model of the small clocked layout whose setup at data_in was raised by 0.1 ns.
views_check_self_test:
	$(call views_check_run,$(CHECK_CASES)/clock_tree_bad/fde.def,$(CHECK_CASES)/clock_tree_bad/fde.v,estimated,$(CHECK_CASES)/clock_tree_bad/fde.sdc,$(CHECK_CASES)/views_check_bad,$(CHECK_BUILD)/views_check_bad,slow,$(CHECK_CASES)/views_check_bad/expected_misses.txt)

# The bad abstract lacks the outline of its die.
abstract_self_test:
	@mkdir -p $(CHECK_BUILD)/abstract_bad
	python3 scripts/views.py judge --views $(CHECK_CASES)/abstract_bad --def $(CHECK_CASES)/clock_tree_bad/fde.def \
		--work $(CHECK_BUILD)/abstract_bad --corners "" --expect $(CHECK_CASES)/abstract_bad/expected_misses.txt

# Two copies abutted north to south, timed flat with each copy's parasitics and none on the seam, where the pins
# meet: $(1) block netlist, $(2) parasitics of a corner by $(call ...,CORNER), $(3) modes, $(4) their
# constraints, $(5) work folder, $(6) misses that a bad input must give
ABUTMENT_CORNERS := slow fast
pair_spef_of = u_north $(CHECK_SPEF_$(1)) u_south $(CHECK_SPEF_$(1))
no_parasitics =

define abutment_run
	@mkdir -p $(5)
	python3 scripts/abutment.py top --netlist $(1) --top $(5)/fde_pair.v --modes $(3) --sdc $(4) --work $(5)
	$(foreach mode,$(3),$(foreach corner,$(ABUTMENT_CORNERS),$(call timing_run,scripts/abutment.tcl,$(corner),,$(call $(2),$(corner)),$(5)/pair_$(mode).sdc,$(5)/$(mode)_$(corner),$(1) $(5)/fde_pair.v,fde_pair)
	))
	python3 scripts/abutment.py judge --modes $(3) --corners $(ABUTMENT_CORNERS) --work $(5) $(if $(6),--expect $(6))
endef

abutment:
	$(call need,$(CHECK_NETLIST) $(CHECK_SPEF))
	$(call abutment_run,$(CHECK_NETLIST),pair_spef_of,func shift,constraints/fde_func.sdc constraints/fde_shift.sdc,$(CHECK_BUILD)/abutment)

# The bad input is a small block whose input register is clocked long after its output register.
abutment_self_test:
	$(call abutment_run,$(CHECK_CASES)/abutment_bad/fde.v,no_parasitics,func,$(CHECK_CASES)/abutment_bad/fde.sdc,$(CHECK_BUILD)/abutment_bad,$(CHECK_CASES)/abutment_bad/expected_misses.txt)

# Utilization over the notched core, by the floorplan check. That check counts every component as logic and
# reads wiring points as pins, so it gets a copy of the layout without fill cells and wires.
utilization:
	$(call need,$(CHECK_DEF) build/fde/reports/floorplan/floorplan.txt)
	@mkdir -p $(CHECK_BUILD)/utilization
	python3 scripts/strip_layout.py $(CHECK_DEF) $(CHECK_BUILD)/utilization/fde.def
	python3 scripts/check_floorplan.py --def $(CHECK_BUILD)/utilization/fde.def --settings flow/settings.tcl \
		--floorplan build/fde/reports/floorplan/floorplan.txt

# Every check on the final layout, after its views are written. Each runs to its end, prints its misses and
# figures, and keeps its log.
OWN_CHECKS := scan_shift four_state four_state_netlist passthrough clock_tree_check views_check abutment utilization
OWN_SELF_TESTS := scan_shift_self_test four_state_self_test passthrough_self_test clock_tree_check_self_test \
	views_check_self_test abstract_self_test abutment_self_test check_floorplan_self_test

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

own_checks: views
	$(call run_each,$(OWN_CHECKS),own checks)

# each check on its bad input, which it must fail on exactly the planted faults
own_checks_self_test:
	$(call run_each,$(OWN_SELF_TESTS),own checks' self-tests)
