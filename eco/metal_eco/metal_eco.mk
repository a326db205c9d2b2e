# Release 1.4.1: one logic change on the routed, unfilled database of release 1.4, made from its spare cells by
# metal and via changes alone, then filled by the fill ECO of release 1.1. The RTL is release 1.3's with the
# patch in this folder, and its fresh synthesis is the reference of the equivalence check.
FDE_ECO_BASE := build/fde-spare
FDE_PATCHES += eco/metal_eco/track_table.patch
FDE_DESIGN := designs/fde-metal-eco.json
FDE_RELEASE_FILES += eco/metal_eco/metal_eco.mk eco/metal_eco/track_table.patch

# the filled layout, its sign-off configuration and its own checks
FILLED_RELEASE := 1.4.1
FILLED_SIGNOFF_CONFIG := signoff/fde-metal-eco.toml
FILLED_SIGNOFF_NAME := fde-metal-eco
FILLED_CHECK_BUILD := build/checks_1.4.1
