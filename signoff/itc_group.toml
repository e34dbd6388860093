include = "signoff/itc_group.limits.toml"
design = "designs/itc_group.json"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
