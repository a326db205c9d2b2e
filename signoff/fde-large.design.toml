# Release 1.6's node store macros, beside the SRAMs and feed points that it shares with releases 1.0 to 1.4.1
# (signoff/fde.design.toml)
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]
