# Release 1.2: the block laid out again with the clock gates that synthesis infers, then filled by the fill ECO
# of release 1.1
include = ["signoff/fde.limits.toml", "signoff/fde.func.toml", "signoff/fde.design.toml"]
design = "designs/fde-lowpower.json"
name = "fde-lowpower"

[files]
synth = "build/fde-lowpower/synth/fde.v"
def = "build/fde-lowpower/filled/fde.def"
gds = "build/fde-lowpower/filled/fde.gds"

# As in release 1.1, fill goes onto Metal1 to TopMetal1, and the own check fill_only holds the wiring on them.
[frozen]
start = "build/fde-lowpower/final/fde.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2", "TopMetal2"]
reason = "the fill ECO of release 1.1 adds fill to the routed release 1.2 database and changes nothing else"

[decks]
density = true

# Power at least 10% below the 78.4 mW of release 1.0, measured as it was. Clock gating may not move a cycle at
# the ports, so the workload takes exactly as many cycles as it did.
[[goal]]
figure = "power_mw"
max = 70.5

[[goal]]
figure = "bench_cycles"
min = 151657
max = 151657
