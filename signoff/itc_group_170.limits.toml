# Eight-track group partition of the crosstalk canceller at the 170 MHz grade: the specification's limits with the faster core clock.
kind = "block"
kit = "ihp-sg13g2"
cells = 56000                      # twice the group's own estimate of 28,000

[limits]
ir_drop_pct = 1.5                  # the group's share of 2.5% per rail; the top takes 1.0%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 5.88                   # 170 MHz grade
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.2]
