include = "signoff/itc_top.limits.toml"
design = "designs/itc_top.json"

# The build folder, which make passes as -D build_dir=$(BUILD), and the last layout stage. The
# ECO round reads sign-off's extraction of the finish stage, taken with -D layout=finish.
[vars]
build_dir = "build"
layout = "eco"

[files]
synth = "$build_dir/itc_top/synth.v"
def = "$build_dir/itc_top/$layout.def"
gds = "$build_dir/itc_top/itc_top.gds"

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

# The group partition, hardened by its own flow
[[macro]]
name = "itc_group"
lef = "$build_dir/itc_group/itc_group.lef"
gds = "$build_dir/itc_group/itc_group.gds"
lib = { slow = "$build_dir/itc_group/itc_group_slow.lib", typical = "$build_dir/itc_group/itc_group_typ.lib", fast = "$build_dir/itc_group/itc_group_fast.lib" }

# POWER
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
