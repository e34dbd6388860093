include = "signoff/itc_top.limits.toml"

[[mode]]
name = "func"
sdc = ["constraints/itc_top_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/itc_top_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itc_top_shift.sdc"]

# The scan ports keep their budgets on scan_clk in the functional modes too.
[[timing.clock]]
name = "scan_clk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]
