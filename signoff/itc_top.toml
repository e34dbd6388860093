include = "signoff/itc_top.limits.toml"
design = "designs/itc_top.json"

[files]
synth = "build/itc_top/synth.v"
def = "build/itc_top/finish.def"

[[mode]]
name = "func"
sdc = ["constraints/itc_top_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/itc_top_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itc_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains are stitched by placement, and the groups' chains pass through to the same ports"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"

# POWER
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
