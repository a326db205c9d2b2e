# The bench on the RTL of release 1.6: the locked bench unchanged, and its copy with the cases of release 1.6
include tools/checks.mk

.PHONY: large_bench large_bench_copy large_bench_self_test large_cases_check

LARGE_BENCH := build/large_bench
LARGE_BENCH_RTL := build/fde-large/rtl
LARGE_BENCH_PERIOD := 8.7
LARGE_BENCH_CYCLES := 151657
LARGE_BENCH_JUDGE := eco/large/bench_judge.py

# twelve runs in each bench, with the plusargs of release 1.4.1's design description
LARGE_BENCH_RUNS := $(shell python3 $(LARGE_BENCH_JUDGE) runs | cut -d' ' -f1)
large_bench_args = $(shell python3 $(LARGE_BENCH_JUDGE) runs $(2) | grep '^$(1) ' | cut -d' ' -f2-)

# the copy of tb/ with the cases of release 1.6 appended
$(LARGE_BENCH)/tb/fde_tb.sv: $(wildcard tb/*.sv tb/models/*.sv) eco/large/bench_large.patch
	rm -rf $(LARGE_BENCH)/tb && mkdir -p $(LARGE_BENCH)
	cp -r tb $(LARGE_BENCH)/tb
	patch --no-backup-if-mismatch -s -p1 -d $(LARGE_BENCH) < eco/large/bench_large.patch

large_bench_copy: $(LARGE_BENCH)/tb/fde_tb.sv

# file lists: the 1.6 RTL with its 1024-word wrapper and the macro's model, under the locked bench or the copy
large_bench_list = sed -e '/^rtl\/sram_512x64.sv$$/a rtl/sram_1024x64.sv' \
	-e '/^tb\/models\/RM_IHPSG13_1P_512x64_c2_bm_bist.sv$$/a tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv' $(1) \
	| sed -e 's|^rtl/|$(LARGE_BENCH_RTL)/|'

$(LARGE_BENCH)/locked.f: tb/fde_bench.f
	@mkdir -p $(@D)
	$(call large_bench_list,$<) > $@

# The copy's own list also names the node store monitor that the patch adds.
$(LARGE_BENCH)/copy.f: $(LARGE_BENCH)/tb/fde_tb.sv
	$(call large_bench_list,$(LARGE_BENCH)/tb/fde_bench.f) | sed -e 's#^tb/#$(LARGE_BENCH)/tb/#' > $@

$(LARGE_BENCH)/locked/%.log: $(LARGE_BENCH)/locked.f FORCE
	@mkdir -p $(@D)
	$(call simulate,$<,fde_tb,$(call large_bench_args,$*) +period_ns=$(LARGE_BENCH_PERIOD),$@)

$(LARGE_BENCH)/copy/%.log: $(LARGE_BENCH)/copy.f $(LARGE_BENCH)/tb/fde_tb.sv FORCE
	@mkdir -p $(@D)
	$(call simulate,$<,fde_tb,$(call large_bench_args,$*,--copy) +period_ns=$(LARGE_BENCH_PERIOD),$@)

# The 1.6 RTL and the copy are built first, then the 24 runs go three at a time, and the logs are judged.
large_bench:
	$(MAKE) --no-print-directory FDE_BUILD=build/fde-large lowpower_rtl
	$(MAKE) --no-print-directory large_bench_copy $(LARGE_BENCH)/locked.f $(LARGE_BENCH)/copy.f
	rm -rf $(LARGE_BENCH)/locked $(LARGE_BENCH)/copy
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 3 \
		$(foreach bench,locked copy,$(addprefix $(LARGE_BENCH)/$(bench)/,$(addsuffix .log,$(LARGE_BENCH_RUNS))))
	python3 $(LARGE_BENCH_JUDGE) judge --work $(LARGE_BENCH) --cycles $(LARGE_BENCH_CYCLES)

# The bad logs: the locked workload takes 151,658 cycles and murphi has no log, the copy's busy run exits 1,
# conflict has an error, bitmap no BENCH PASS at the end, passthrough no note of its case, corners no note of its
# BIST, reset no note of the node store capture monitors and faces a note of one monitor instead of two.
large_bench_self_test:
	python3 $(LARGE_BENCH_JUDGE) judge --work tests/cases_large_bad --cycles $(LARGE_BENCH_CYCLES) \
		--expect tests/cases_large_bad/expected_misses.txt

OWN_SELF_TESTS += large_bench_self_test

large_cases_check:
	python3 model/gen_large_cases.py --check
