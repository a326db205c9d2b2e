# Release 1.1: the release 1.0 layout with its fill, added by the ECO in eco/
include = "signoff/fde.design.toml"
name = "fde-filled"

[files]
def = "build/fde/filled/fde.def"
gds = "build/fde/filled/fde.gds"

[frozen]
start = "build/fde/final/fde.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
reason = "the ECO adds metal fill to the routed release 1.0 database and changes nothing else"

[decks]
density = true
