include = "signoff/itc_group.limits.toml"
design = "designs/itc_group.json"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"

# The build folder, which make passes as -D build_dir=$(BUILD)
[vars]
build_dir = "build"
# The stage whose layout is signed off: eco, the repair round on the finished layout
layout = "eco"

# LAYOUT
[files]
synth = "$build_dir/itc_group/synth.v"
def = "$build_dir/itc_group/$layout.def"
gds = "$build_dir/itc_group/itc_group.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/itc_group_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/itc_group_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itc_group_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# The bench stands the group in the top, whose context store uses this macro
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"

# PORT BUDGETS
# The hand-off budgets: the specification's at the top's ports, less the top's own share.
[[timing.port]]
name = "eq_*"
modes = ["shift"]
input_pct = [0, 45]
against = "mean"

[[timing.port]]
name = "det_decision[*"
modes = ["shift"]
input_pct = [0, 45]
against = "mean"

[[timing.port]]
name = "det_sample*"
modes = ["shift"]
output_pct = [0, 45]
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
against = "mean"

[[timing.port]]
name = "eq_*"
modes = ["func", "mbist"]
input_pct = [0, 55]
against = "mean"

[[timing.port]]
name = "det_decision[*"
modes = ["func", "mbist"]
input_pct = [0, 75]
against = "mean"

[[timing.port]]
name = "det_sample*"
modes = ["func", "mbist"]
output_pct = [0, 75]
against = "mean"

[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
input_pct = [0, 25]
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0, 68]
output_pct = [0, 70]
against = "mean"

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
against = "mean"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# DECKS
# The kit's extra rules run on one core each and had not ended after 45 minutes on this group.
# A release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false

# GROUP BENCH
# The top reads some group outputs only in some cycles, and the west edge of u_group0 not at all
[[extra_bench]]
top = "itc_group_tb"
files = ["tests/itc_group_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# POWER GOAL
# Release 1.3 draws at most 362 mW at the top, 10% under release 1.2's 402.4 mW. The top's
# figure is four times this group's own run plus the top's own 8.4 mW, so (362 - 8.4) / 4.
[[goal]]
figure = "power_mw"
max = 88.4
