# Release 1.4: the release 1.3 block laid out again with islands of spare cells, placed and fixed at the
# floorplan (flow/spares.tcl), then filled by the fill ECO of release 1.1.
FDE_SETTINGS += flow/spare.tcl
FDE_FLOORPLAN_STEPS := floorplan scan_swap gate_test_enable macros spares pins
FDE_DESIGN := designs/fde-spare.json
FDE_RELEASE_FILES += flow/spare.mk

# the filled layout, its sign-off configuration and its own checks
FILLED_RELEASE := 1.4
FILLED_SIGNOFF_CONFIG := signoff/fde-spare.toml
FILLED_SIGNOFF_NAME := fde-spare
FILLED_CHECK_BUILD := build/checks_1.4
FILLED_EXTRA_CHECKS := sdc_grade spare_reach
