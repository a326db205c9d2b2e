# The bench on the RTL of releases 1.4 and 1.4.1: the run track_reset, which is outside the locked bench, and the
# locked bench's own runs workload, reset and faces, unchanged
include tools/checks.mk

.PHONY: metal_eco_bench metal_eco_bench_self_test

METAL_ECO_BENCH := build/metal_eco_bench
METAL_ECO_BENCH_RTL_1.4 := build/fde-125/rtl
METAL_ECO_BENCH_RTL_1.4.1 := build/fde-metal-eco/rtl
METAL_ECO_BENCH_RELEASES := 1.4 1.4.1
METAL_ECO_BENCH_RUNS := track_reset workload reset faces
METAL_ECO_BENCH_CYCLES := 151657

# the bench runs at the clock that the sign-off bench gets from the design description of release 1.3
METAL_ECO_BENCH_PERIOD := $(shell python3 -c "import json; print(json.load(open('designs/fde-125.json'))['clocks'][0]['period_ns'])")
METAL_ECO_BENCH_ARGS_track_reset := +test=track_reset +cases=$(METAL_ECO_BENCH)/cases/
METAL_ECO_BENCH_ARGS_workload := +test=workload
METAL_ECO_BENCH_ARGS_reset := +test=reset
METAL_ECO_BENCH_ARGS_faces := +test=faces

# the patched copy of the bench and the generated case
$(METAL_ECO_BENCH)/tb/fde_tb.sv: $(wildcard tb/*.sv tb/models/*.sv) eco/metal_eco/bench_track_reset.patch
	rm -rf $(METAL_ECO_BENCH)/tb && mkdir -p $(METAL_ECO_BENCH)
	cp -r tb $(METAL_ECO_BENCH)/tb
	patch --no-backup-if-mismatch -s -p1 -d $(METAL_ECO_BENCH) < eco/metal_eco/bench_track_reset.patch

$(METAL_ECO_BENCH)/cases/track_reset/stim.hex: eco/metal_eco/track_reset_case.py model/fde_model.py model/gen_cases.py
	python3 eco/metal_eco/track_reset_case.py --out $(METAL_ECO_BENCH)/cases

# file lists: the locked bench, and the patched copy for track_reset
$(METAL_ECO_BENCH)/%/locked.f: tb/fde_bench.f
	@mkdir -p $(@D)
	sed 's#^rtl/#$(METAL_ECO_BENCH_RTL_$*)/#' $< > $@

$(METAL_ECO_BENCH)/%/patched.f: tb/fde_bench.f
	@mkdir -p $(@D)
	sed -e 's#^rtl/#$(METAL_ECO_BENCH_RTL_$*)/#' -e 's#^tb/#$(METAL_ECO_BENCH)/tb/#' $< > $@

define metal_eco_bench_runs
$(METAL_ECO_BENCH)/$(1)/track_reset.log: $(METAL_ECO_BENCH)/$(1)/patched.f $(METAL_ECO_BENCH)/tb/fde_tb.sv $(METAL_ECO_BENCH)/cases/track_reset/stim.hex FORCE
	$$(call simulate,$$<,fde_tb,$$(METAL_ECO_BENCH_ARGS_track_reset) +period_ns=$$(METAL_ECO_BENCH_PERIOD),$$@)

$(METAL_ECO_BENCH)/$(1)/%.log: $(METAL_ECO_BENCH)/$(1)/locked.f FORCE
	$$(call simulate,$$<,fde_tb,$$(METAL_ECO_BENCH_ARGS_$$*) +period_ns=$$(METAL_ECO_BENCH_PERIOD),$$@)
endef
$(foreach release,$(METAL_ECO_BENCH_RELEASES),$(eval $(call metal_eco_bench_runs,$(release))))

# Both RTLs are built first, then the eight runs go three at a time, and the logs are judged.
metal_eco_bench:
	$(MAKE) --no-print-directory FDE_BUILD=build/fde-125 lowpower_rtl
	$(MAKE) --no-print-directory FDE_BUILD=build/fde-metal-eco lowpower_rtl
	rm -f $(foreach release,$(METAL_ECO_BENCH_RELEASES),$(METAL_ECO_BENCH)/$(release)/*.log*)
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 3 $(foreach release,$(METAL_ECO_BENCH_RELEASES),\
		$(addprefix $(METAL_ECO_BENCH)/$(release)/,$(addsuffix .log,$(METAL_ECO_BENCH_RUNS))))
	python3 eco/metal_eco/bench_judge.py --work $(METAL_ECO_BENCH) --cycles $(METAL_ECO_BENCH_CYCLES) \
		$(addprefix --release ,$(METAL_ECO_BENCH_RELEASES)) $(addprefix --run ,$(METAL_ECO_BENCH_RUNS))

# The bad logs: one run has no log, one a simulator exit of 1, one no verdict, the workload 151,658 cycles and
# track_reset no line for its BIST request.
metal_eco_bench_self_test:
	python3 eco/metal_eco/bench_judge.py --work tests/cases/metal_eco_bench_bad --cycles $(METAL_ECO_BENCH_CYCLES) \
		$(addprefix --release ,$(METAL_ECO_BENCH_RELEASES)) $(addprefix --run ,$(METAL_ECO_BENCH_RUNS)) \
		--expect tests/cases/metal_eco_bench_bad/expected_misses.txt

OWN_SELF_TESTS += metal_eco_bench_self_test
