# Reports of release 1.2 for its run records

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
