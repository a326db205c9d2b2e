# Release 1.4.1: one logic change made on the routed release 1.4 database from its spare cells, by metal and via
# changes alone (flow/metal_eco.tcl), then filled by the fill ECO of release 1.1
include = ["signoff/fde-125.limits.toml", "signoff/fde-125.func.toml", "signoff/fde.design.toml"]
design = "designs/fde-metal-eco.json"
name = "fde-metal-eco"

# The reference of the equivalence check is a fresh synthesis of the patched RTL.
[files]
synth = "build/fde-metal-eco/synth/fde.v"
def = "build/fde-metal-eco/filled/fde.def"
gds = "build/fde-metal-eco/filled/fde.gds"

# Against the filled release 1.4 layout: no cell is added, moved, resized or removed, and the base layers are
# unchanged. The ECO's route changes Metal1 to Metal5 and their vias, and the fill is drawn again on Metal1 to
# TopMetal1, so only the layers above are held.
[frozen]
start = "build/fde-spare/filled/fde.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO: the spare AND gate of one island takes the oldest-entry gate's enable and the all-valid condition, and the fill ECO runs again"

[decks]
density = true

# the goals of release 1.4
[[goal]]
figure = "power_mw"
max = 70.5

[[goal]]
figure = "bench_cycles"
min = 151657
max = 151657
