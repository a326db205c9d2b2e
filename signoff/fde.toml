# Release 1.0: the routed block without fill
include = "signoff/fde.design.toml"

[files]
def = "build/fde/final/fde.def"
gds = "build/fde/final/fde.gds"
