# Release 1.3: the release 1.2 block (its patched RTL, inferred clock gates, floorplan, pins, power grid and macro
# places, from flow/lowpower.mk) closed at 125 MHz, laid out afresh in its own build folder.
FDE_FUNC_SDC := constraints/fde_func_125.sdc
FDE_SETTINGS += flow/grade125.tcl
FDE_ECO_STEPS := port_tree port_clocks eco checks
FDE_DESIGN := designs/fde-125.json
FDE_RELEASE_FILES += flow/grade125.mk flow/port_tree.tcl

# the filled layout, its sign-off configuration and its own checks
FILLED_RELEASE := 1.3
FILLED_SIGNOFF_CONFIG := signoff/fde-125.toml
FILLED_SIGNOFF_NAME := fde-125
FILLED_CHECK_BUILD := build/checks_1.3
FILLED_EXTRA_CHECKS := sdc_grade

# The hand-off carries the functional constraints of both periods: the chip may run the grade at 115 MHz too.
HANDOFF_MODES := func func_115 shift
MODE_SDC_func_115 := constraints/fde_func.sdc
