# Top level of the crosstalk canceller at the 170 MHz grade: the specification's limits with the faster core clock.
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                      # twice the top level's own estimate of 18,000

[limits]
ir_drop_pct = 1.0                  # the top's share of 2.5% per rail; the groups take 1.5%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 5.88                # crossings and asynchronous inputs settle within one core clock period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 5.88                   # 170 MHz grade
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 20.0                   # 50 MHz register port
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.2]

# PORTS
[[timing.port]]
name = "eq_*"
modes = ["func", "mbist"]
input_pct = [0, 45]
against = "mean"

[[timing.port]]
name = "det_decision*"
modes = ["func", "mbist"]
input_pct = [0, 65]
against = "mean"

[[timing.port]]
name = "det_sample*"
modes = ["func", "mbist"]
output_pct = [0, 65]
against = "mean"

[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]                # every port is timed against the shift clock at the tester's 40%
output_pct = [0, 40]
against = "mean"

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
against = "mean"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
[[goal]]
figure = "bench_symbols_per_cycle"   # FIGURE symbols_per_cycle, from the sustained workload
min = 32

[[goal]]
figure = "bench_max_latency_cycles"  # FIGURE latency_cycles, sample port to cleaned-sample port
max = 136

[[goal]]
figure = "bench_max_update_symbols"  # FIGURE update_symbols, block end to first use of its coefficients
max = 4095

[[goal]]
figure = "bench_max_mbist_cycles"    # FIGURE mbist_cycles, start to done with all 24 macros
max = 8000

# OUTLINE
# Fixed at RTL freeze: 62% flat utilization of the measured cell and macro area
# (5,538,680 um2 at both levels) on a rectangle of about 2.2:1, with 10 um margins.
[[goal]]
figure = "die_area_um2"
max = 9070000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.1
max = 2.3
