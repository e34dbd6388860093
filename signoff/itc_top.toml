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
