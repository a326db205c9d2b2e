# Release 1.6: the large-model derivative. Release 1.4.1's RTL with a node store of two 1024x64 macros,
# synthesized afresh and laid out at 8.70 ns in the outline of releases 1.0 to 1.4.1, then filled by the fill ECO
# of release 1.1.
include = ["signoff/fde.limits.toml", "signoff/fde.func.toml", "signoff/fde.design.toml", "signoff/fde-large.design.toml"]
design = "designs/fde-large.json"
name = "fde-large"

# The reference of the equivalence check is a fresh synthesis of the patched RTL.
[files]
synth = "build/fde-large/synth/fde.v"
def = "build/fde-large/filled/fde.def"
gds = "build/fde-large/filled/fde.gds"

# As in releases 1.1 to 1.5, fill goes onto Metal1 to TopMetal1, and the own check fill_only holds the wiring on
# them.
[frozen]
start = "build/fde-large/final/fde.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2", "TopMetal2"]
reason = "the fill ECO of release 1.1 adds fill to the routed release 1.6 database and changes nothing else"

[decks]
density = true

# Release 1.4.1's goals: 70.5 mW on the frame workload, and the workload's exact cycle count.
[[goal]]
figure = "power_mw"
max = 70.5

[[goal]]
figure = "bench_cycles"
min = 151657
max = 151657
