# Release 1.3: the release 1.2 block closed at 125 MHz (8.00 ns), laid out again in its own build folder, then
# filled by the fill ECO of release 1.1
include = ["signoff/fde-125.limits.toml", "signoff/fde-125.func.toml", "signoff/fde.design.toml"]
design = "designs/fde-125.json"
name = "fde-125"

[files]
synth = "build/fde-125/synth/fde.v"
def = "build/fde-125/filled/fde.def"
gds = "build/fde-125/filled/fde.gds"

# As in releases 1.1 and 1.2, fill goes onto Metal1 to TopMetal1, and the own check fill_only holds the wiring on them.
[frozen]
start = "build/fde-125/final/fde.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2", "TopMetal2"]
reason = "the fill ECO of release 1.1 adds fill to the routed release 1.3 database and changes nothing else"

[decks]
density = true

# Release 1.2's bar of 70.5 mW, now at 125 MHz: the design description states 8.00 ns, so the bench and the
# workload's activity run at the grade's clock. The grade changes no cycle at the ports, so the workload takes
# exactly as many cycles as it did.
[[goal]]
figure = "power_mw"
max = 70.5

[[goal]]
figure = "bench_cycles"
min = 151657
max = 151657
