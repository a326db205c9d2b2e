# Release 1.5: the compact derivative. Release 1.4.1's RTL synthesized afresh and laid out with release 1.4's
# settings and spare islands in an outline of the same width whose height comes from the 65% rule of the
# specification (Release 1.5), then filled by the fill ECO of release 1.1. Its design description is release
# 1.5's own, with the feed points of the IR-drop run generated from its outline (scripts/feed_points.py).
include = ["signoff/fde-compact.limits.toml", "signoff/fde-125.func.toml", "signoff/fde-compact.design.toml"]
design = "designs/fde-compact.json"
name = "fde-compact"

# The reference of the equivalence check is a fresh synthesis of release 1.4.1's patched RTL.
[files]
synth = "build/fde-compact/synth/fde.v"
def = "build/fde-compact/filled/fde.def"
gds = "build/fde-compact/filled/fde.gds"

# As in releases 1.1 to 1.4, fill goes onto Metal1 to TopMetal1, and the own check fill_only holds the wiring on
# them.
[frozen]
start = "build/fde-compact/final/fde.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2", "TopMetal2"]
reason = "the fill ECO of release 1.1 adds fill to the routed release 1.5 database and changes nothing else"

# Spare cells (flow/spares.tcl) have every input on their island's tie cells and no output in use, as in release
# 1.4: the structure check finds neither constant outputs nor unread inputs among them, so none is listed.

[decks]
density = true

# Release 1.4.1's goals: 70.5 mW at 125 MHz on the frame workload, and the workload's exact cycle count. The die
# area goal of the derivative is in its limits.
[[goal]]
figure = "power_mw"
max = 70.5

[[goal]]
figure = "bench_cycles"
min = 151657
max = 151657
