# Release 1.4: the release 1.3 block laid out again with islands of spare cells, then filled by the fill ECO of
# release 1.1
include = ["signoff/fde-125.limits.toml", "signoff/fde-125.func.toml", "signoff/fde.design.toml"]
design = "designs/fde-spare.json"
name = "fde-spare"

[files]
synth = "build/fde-spare/synth/fde.v"
def = "build/fde-spare/filled/fde.def"
gds = "build/fde-spare/filled/fde.gds"

# As in releases 1.1 and 1.2, fill goes onto Metal1 to TopMetal1, and the own check fill_only holds the wiring on them.
[frozen]
start = "build/fde-spare/final/fde.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2", "TopMetal2"]
reason = "the fill ECO of release 1.1 adds fill to the routed release 1.4 database and changes nothing else"

# Spare cells (flow/spares.tcl) have every input on their island's tie cells and no output in use, and the RTL has
# none of them. The structure check finds neither constant outputs nor unread inputs among them, and an [[allow]]
# entry for them fails as matching nothing, so none is listed. Equivalence and the RTL check leave the spare flops
# out, because nothing reads them: both count the 8,614 registers of the synthesized netlist.

[decks]
density = true

# Release 1.3's goals: 70.5 mW at 125 MHz, the design description stating 8.00 ns, and the workload's exact
# cycle count. The 62 spare flops add clock pins that the power check counts.
[[goal]]
figure = "power_mw"
max = 70.5

[[goal]]
figure = "bench_cycles"
min = 151657
max = 151657
