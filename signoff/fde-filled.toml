# Release 1.1: the release 1.0 layout with its fill, added by the ECO in eco/
include = ["signoff/fde.limits.toml", "signoff/fde.func.toml", "signoff/fde.design.toml"]
design = "designs/fde.json"
name = "fde-filled"

[files]
synth = "build/fde/synth/fde.v"
def = "build/fde/filled/fde.def"
gds = "build/fde/filled/fde.gds"

# Fill goes onto Metal1 to TopMetal1, so those layers are left out of the list. The unchanged wiring on them is
# held by the own check fill_only, which compares the filled DEF with the start line by line outside its FILLS
# section. Every via layer and TopMetal2 must stay as they were.
[frozen]
start = "build/fde/final/fde.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2", "TopMetal2"]
reason = "the ECO adds fill to the routed release 1.0 database and changes nothing else"

[decks]
density = true
