# Reports of releases 1.2 and 1.3 for their run records

.PHONY: gate_enables

# The clock gates' enables in both modes at the slow and fast corners, on the parasitics of the own checks
GATE_ENABLE_WORK := $(CHECK_BUILD)/gate_enables
define gate_enables_run
	$(foreach corner,slow fast,$(foreach mode,func shift,$(call timing_run,scripts/gate_enables.tcl,$(corner),$(CHECK_DEF),$(call spef_of,$(corner)),$(MODE_SDC_$(mode)),$(GATE_ENABLE_WORK)/$(mode)_$(corner))
	))
endef

gate_enables:
	$(call need,$(CHECK_DEF) $(CHECK_SPEF))
	@mkdir -p $(GATE_ENABLE_WORK)
	$(gate_enables_run)
	@for log in $(GATE_ENABLE_WORK)/*.log; do test "$$(cat $$log.status)" = 0 || { echo "gate_enables: $$log failed"; exit 1; }; done
	@for report in $(GATE_ENABLE_WORK)/*.txt; do echo "== $$report"; head -8 $$report; done

# Release 1.2 against release 1.3 for the run record of a release run (scripts/compare_releases.py): the sign-off
# figures, the own checks' figures with the fill and the final netlists' cells by kind. It reads what make signoff
# leaves in build/.
.PHONY: release_table
release_table:
	python3 scripts/compare_releases.py \
		--release "1.2" build/signoff/fde-lowpower/report.json build/checks_1.2 build/fde-lowpower/final/fde.v \
		--release "1.3" build/signoff/fde-125/report.json build/checks_1.3 build/fde-125/final/fde.v \
		--out build/release_table.rst

# Release 1.3 against release 1.4, the cost of the spare cells, and release 1.4 against 1.4.1, the ECO
.PHONY: release_table_1.4 release_table_1.4.1
release_table_1.4:
	python3 scripts/compare_releases.py \
		--release "1.3" build/signoff/fde-125/report.json build/checks_1.3 build/fde-125/final/fde.v \
		--release "1.4" build/signoff/fde-spare/report.json build/checks_1.4 build/fde-spare/final/fde.v \
		--out build/release_table_1.4.rst

release_table_1.4.1:
	python3 scripts/compare_releases.py --spare \
		--release "1.4" build/signoff/fde-spare/report.json build/checks_1.4 build/fde-spare/final/fde.v \
		--release "1.4.1" build/signoff/fde-metal-eco/report.json build/checks_1.4.1 build/fde-metal-eco/final/fde.v \
		--out build/release_table_1.4.1.rst
