# Clock gate activity of a synthesized netlist in the workload run of the testbench, and power by class
GATE_NETLIST ?= $(FDE_BUILD)/synth/fde.v
GATE_WORK ?= build/gate_activity/$(notdir $(FDE_BUILD))
GATE_CASE := tests/cases/gate_activity_bad
# gates whose enable must be known in every counted cycle, by pattern
GATE_KNOWN ?=

.PHONY: gate_activity gate_activity_self_test

# The probe is bound into the bench and reads each gate's enable by its name in the netlist.
gate_activity: $(NETLIST_BENCH)
	@test -f $(GATE_NETLIST) || { echo "missing $(GATE_NETLIST)"; exit 1; }
	@mkdir -p $(GATE_WORK)
	python3 scripts/gate_activity.py prepare --netlist $(GATE_NETLIST) --bench $(NETLIST_BENCH) --work $(GATE_WORK)
	$(call simulate,$(GATE_WORK)/files.f,fde_tb,+test=workload,$(GATE_WORK)/sim.log)
	python3 scripts/gate_activity.py judge --work $(GATE_WORK) --log $(GATE_WORK)/sim.log --out $(GATE_WORK) \
		$(GATE_KNOWN:%=--known %)

OWN_SELF_TESTS += gate_activity_self_test

# The bad log has no count for one gate and a failed bench verdict.
gate_activity_self_test:
	python3 scripts/gate_activity.py judge --work $(GATE_CASE) --log $(GATE_CASE)/bench.log \
		--out build/gate_activity/bad --expect $(GATE_CASE)/expected_misses.txt

# Power of a sign-off run by register class and by unit: POWER_RUN is the run's folder and POWER_DEF the routed
# layout that it judged
POWER_RUN ?= build/signoff/fde
POWER_DEF ?= $(FDE_BUILD)/final/fde.def

.PHONY: power_classes
power_classes:
	python3 scripts/power_classes.py --instances $(POWER_RUN)/power/instances.tsv --def $(POWER_DEF) \
		--out build/power_classes/$(notdir $(POWER_RUN))
