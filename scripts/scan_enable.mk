# The scan enable of the layout in CHECK_FINAL from scan_en to every scan flop, with its shift-mode arrivals
.PHONY: scan_enable_trace

SCAN_ENABLE_WORK ?= $(CHECK_BUILD)/scan_enable
SCAN_ENABLE_CORNERS := slow fast

# the views that the timing sessions read
SCAN_ENABLE_LIBERTY := $(FDE_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist,$(FDE_KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# Netlists of earlier stages (NAME=NETLIST, in flow order) tell which stage added each buffer of the tree.
SCAN_ENABLE_STAGES ?=
stage_netlist = $(word 2,$(subst =, ,$(1)))

define scan_enable_sessions
	$(foreach corner,$(SCAN_ENABLE_CORNERS),$(call timing_run,scripts/scan_enable_arrival.tcl,$(corner),$(CHECK_DEF),$(call spef_of,$(corner)),$(MODE_SDC_shift),$(SCAN_ENABLE_WORK)/$(corner))
	)
endef

scan_enable_trace:
	$(call need,$(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SPEF) $(foreach stage,$(SCAN_ENABLE_STAGES),$(call stage_netlist,$(stage))))
	@mkdir -p $(SCAN_ENABLE_WORK)
	$(scan_enable_sessions)
	python3 scripts/scan_enable_trace.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --liberty $(SCAN_ENABLE_LIBERTY) \
		$(addprefix --stage ,$(SCAN_ENABLE_STAGES)) \
		$(foreach corner,$(SCAN_ENABLE_CORNERS),--arrivals $(corner)=$(SCAN_ENABLE_WORK)/$(corner).txt) \
		--out $(SCAN_ENABLE_WORK)/report.txt
