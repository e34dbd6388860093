# CLOCKS
# The top selects scan_clk into the core clock root during test, so the group's clk port carries it.
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/itc_group_common.sdc
