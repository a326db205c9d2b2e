include = "signoff/fde.limits.toml"
design = "designs/fde.json"

[files]
synth = "build/fde/synth/fde.v"
def = "build/fde/final/fde.def"
gds = "build/fde/final/fde.gds"

# the eight SRAMs are the kit's own macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains by the layout flow"

[power]
workload = "test=workload"
