# Release 1.0: the routed block without fill
include = ["signoff/fde.limits.toml", "signoff/fde.func.toml", "signoff/fde.design.toml"]
design = "designs/fde.json"

[files]
synth = "build/fde/synth/fde.v"
def = "build/fde/final/fde.def"
gds = "build/fde/final/fde.gds"
