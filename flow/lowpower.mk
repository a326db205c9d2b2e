# Release 1.2: the frozen RTL with the clock gates that synthesis infers from its load enables, laid out afresh
# on the floorplan, pins, power grid and macro places of release 1.0.
FDE_SYNTH_SCRIPT := tools/synth_lowpower.tcl

# The kit's gate with a test enable, as the hand-made gates use. A gate takes at least this many register bits
# that share one enable, the width at which it saves more than it costs at enable shares up to 0.7 (run 15).
FDE_GATE_CELL := sg13g2_slgcp_1
FDE_GATE_MIN_BITS := 4
FDE_SYNTH_SETTINGS := SYNTH_GATE_CELL=$(FDE_GATE_CELL) SYNTH_GATE_MIN_BITS=$(FDE_GATE_MIN_BITS)

FDE_SETTINGS := flow/settings.tcl flow/lowpower.tcl
FDE_FLOORPLAN_STEPS := floorplan scan_swap gate_test_enable macros pins
FDE_ECO_STEPS := port_clocks eco checks
FDE_RELEASE_FILES := flow/lowpower.mk

# the filled layout, its sign-off configuration and its own checks
FILLED_RELEASE := 1.2
FILLED_SIGNOFF_CONFIG := signoff/fde-lowpower.toml
FILLED_SIGNOFF_NAME := fde-lowpower
FILLED_CHECK_BUILD := build/checks_1.2

# Enables for idle register groups that the RTL clocks in every cycle, each a patch in eco/lowpower with its
# reason, applied in name order to a copy of rtl/. Synthesis, the equivalence check and the sign-off read the copy.
FDE_PATCHES := $(sort $(wildcard eco/lowpower/*.patch))
FDE_RTL := $(addprefix $(FDE_BUILD)/rtl/,$(notdir $(sort $(wildcard rtl/*.sv))))
FDE_DESIGN := designs/fde-lowpower.json
FDE_RELEASE_FILES += $(FDE_PATCHES)

$(FDE_BUILD)/rtl/inputs.sum: FORCE
	$(call sums,$(sort $(wildcard rtl/*.sv)) $(FDE_PATCHES))

$(FDE_RTL) &: $(FDE_BUILD)/rtl/inputs.sum
	rm -f $(FDE_BUILD)/rtl/*.sv
	cp rtl/*.sv $(FDE_BUILD)/rtl/
	for patch in $(FDE_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(FDE_BUILD) < $$patch || exit 1; done
	touch $(FDE_RTL)

$(FDE_BUILD)/synth/inputs.sum: $(FDE_RTL)

.PHONY: lowpower_rtl
lowpower_rtl: $(FDE_RTL)
