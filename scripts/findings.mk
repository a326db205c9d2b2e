# Run 22: the shift-mode hold at the fast corner, one lane path under each extraction, and the static drop of
# release 1.3 against release 1.2. Every session reads release 1.3's final layout, whatever FDE_BUILD says.
FINDINGS_BUILD := build/findings
FINDINGS_LAYOUT = $(GRADE125_BUILD)
FINDINGS_DEF = $(FINDINGS_LAYOUT)/final/fde.def
FINDINGS_SIGNOFF := build/signoff/findings_125
FINDINGS_IR := build/signoff/findings_125_ir
FINDINGS_IR_BEFORE := build/signoff/findings_lowpower_ir
FINDINGS_SPEF_slow := $(FINDINGS_SIGNOFF)/parasitics/slow_1p08V_125C.spef
FINDINGS_SPEF_fast := $(FINDINGS_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
FINDINGS_FILLED = $(FINDINGS_LAYOUT)/filled/parasitics
FINDINGS_FUNC_SDC := constraints/fde_func_125.sdc

.PHONY: findings findings_signoff findings_hold findings_nets findings_ir

findings: findings_hold findings_nets findings_ir

# Sign-off's extraction and drop, each run in a folder of its own. The drop of release 1.2 is run again beside
# that of release 1.3, so that both worst points can be compared.
findings_signoff:
	signoff run signoff/fde-125.toml --only parasitics -j 4 --out $(FINDINGS_SIGNOFF)
	signoff run signoff/fde-125.toml --only ir -j 4 --out $(FINDINGS_IR)
	signoff run signoff/fde-lowpower.toml --only ir -j 4 --out $(FINDINGS_IR_BEFORE)

# a session's status must be 0: $(1) log
session_passed = test "$$(cat $(1).status)" = 0 || { echo "findings: $(1) failed"; tail -5 $(1); exit 1; }

# The register by the west pins with the least shift-mode hold: on sign-off's extraction at the fast and slow
# corners, and with the fill grounded at the fast corner.
FINDINGS_HOLD := TIMING_REGISTER="u_ul_link.ul_out_data[10]" TIMING_PIN=SCE

findings_hold:
	$(call need,$(FINDINGS_DEF) $(FINDINGS_SPEF_slow) $(FINDINGS_SPEF_fast) $(FINDINGS_FILLED)/fast.spef)
	@mkdir -p $(FINDINGS_BUILD)/hold
	$(FINDINGS_HOLD) $(call timing_run,scripts/findings_hold.tcl,fast,$(FINDINGS_DEF),. $(FINDINGS_SPEF_fast),constraints/fde_shift.sdc,$(FINDINGS_BUILD)/hold/shift_fast)
	$(FINDINGS_HOLD) $(call timing_run,scripts/findings_hold.tcl,slow,$(FINDINGS_DEF),. $(FINDINGS_SPEF_slow),constraints/fde_shift.sdc,$(FINDINGS_BUILD)/hold/shift_slow)
	$(FINDINGS_HOLD) $(call timing_run,scripts/findings_hold.tcl,fast,$(FINDINGS_DEF),. $(FINDINGS_FILLED)/fast.spef,constraints/fde_shift.sdc,$(FINDINGS_BUILD)/hold/shift_fast_filled)
	@for run in shift_fast shift_slow shift_fast_filled; do \
		$(call session_passed,$(FINDINGS_BUILD)/hold/$$run.log); grep -m1 "slack (" $(FINDINGS_BUILD)/hold/$$run.txt; done

# The worst lane path at the slow corner under five extractions: sign-off's; the layout's own, which the timing
# sessions take at every corner unscaled; ours with sign-off's via resistances, unscaled and at the slow corner's
# scale; and ours with the fill grounded.
FINDINGS_NETS := $(FINDINGS_BUILD)/nets
FINDINGS_PATH := TIMING_FROM="gen_lane[0].u_tree_lane.gen_entry[1].ay[0]" \
	TIMING_TO="gen_lane[0].u_tree_lane.advance_memory_node[2]"
FINDINGS_EXTRACTIONS = signoff=$(FINDINGS_SPEF_slow) layout=$(FINDINGS_LAYOUT)/final/fde.spef \
	own=$(FINDINGS_NETS)/own_final.spef own_slow=$(FINDINGS_NETS)/slow.spef filled=$(FINDINGS_FILLED)/slow.spef

label_of = $(word 1,$(subst =, ,$(1)))
spef_in = $(word 2,$(subst =, ,$(1)))
define findings_paths
	$(foreach item,$(FINDINGS_EXTRACTIONS),$(FINDINGS_PATH) $(call timing_run,scripts/findings_path.tcl,slow,$(FINDINGS_DEF),. $(call spef_in,$(item)),$(FINDINGS_FUNC_SDC),$(FINDINGS_NETS)/path_$(call label_of,$(item)))
	)
endef

findings_nets:
	$(call need,$(FINDINGS_DEF) $(FINDINGS_SPEF_slow) $(FINDINGS_LAYOUT)/final.odb $(FINDINGS_FILLED)/slow.spef)
	@mkdir -p $(FINDINGS_NETS)
	FILL_DATABASE=$(FINDINGS_LAYOUT)/final.odb FILL_SPEF=$(FINDINGS_NETS)/own_final.spef \
		$(call time_layout,eco/fill_extract.tcl,$(FINDINGS_NETS)/own_final.log)
	@$(call session_passed,$(FINDINGS_NETS)/own_final.log)
	python3 eco/fill_corners.py --spef $(FINDINGS_NETS)/own_final.spef --scales "$(FILL_CORNER_SCALES)" \
		--def $(FINDINGS_DEF) --out $(FINDINGS_NETS)
	$(findings_paths)
	@for item in $(FINDINGS_EXTRACTIONS); do $(call session_passed,$(FINDINGS_NETS)/path_$${item%%=*}.log); done
	sed -n 's/^ *\([^ ]*\) (net)$$/\1/p' $(FINDINGS_NETS)/path_signoff.txt | sort -u > $(FINDINGS_NETS)/nets.txt
	python3 scripts/findings_spef.py --spef $(FINDINGS_EXTRACTIONS) --nets $(FINDINGS_NETS)/nets.txt \
		--out $(FINDINGS_NETS)/spef_nets.txt > /dev/null
	python3 scripts/findings_spef.py --spef $(FINDINGS_EXTRACTIONS) --out $(FINDINGS_NETS)/sums.txt
	python3 scripts/findings_spef.py --compare --spef signoff=$(FINDINGS_SPEF_slow) own_slow=$(FINDINGS_NETS)/slow.spef \
		--out $(FINDINGS_NETS)/compare_own.txt
	python3 scripts/findings_spef.py --compare --spef signoff=$(FINDINGS_SPEF_slow) layout=$(FINDINGS_LAYOUT)/final/fde.spef \
		--out $(FINDINGS_NETS)/compare_layout.txt
	python3 scripts/findings_nets.py --reports $(foreach item,$(FINDINGS_EXTRACTIONS),$(call label_of,$(item))=$(FINDINGS_NETS)/path_$(call label_of,$(item)).txt) \
		--spef-nets $(FINDINGS_NETS)/spef_nets.txt --out $(FINDINGS_NETS)/nets_table.txt | grep ^TOTAL

# The worst point of each rail and the power in the north-west corner: west of the first VDD strap, north of the
# last VDD feed row, and out to the second strap
FINDINGS_BOXES := 0,1700,58.62,1961.82 0,1700,134.22,1961.82 0,1700,1903.2,1961.82 0,0,1903.2,1961.82

findings_ir:
	$(call need,$(FINDINGS_IR)/ir/VDD.voltage.csv $(FINDINGS_IR_BEFORE)/ir/VDD.voltage.csv)
	@mkdir -p $(FINDINGS_BUILD)/ir
	python3 scripts/findings_ir.py --run 1.2=$(FINDINGS_IR_BEFORE) 1.3=$(FINDINGS_IR) --box $(FINDINGS_BOXES) \
		--out $(FINDINGS_BUILD)/ir/vdd.txt | grep -v ^KIND
	python3 scripts/findings_ir.py --run 1.2=$(FINDINGS_IR_BEFORE) 1.3=$(FINDINGS_IR) --net VSS \
		--out $(FINDINGS_BUILD)/ir/vss.txt
