# CLOCKS
create_clock -name clk -period 6.45 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# The top holds bist_mode high for the whole March test, and the functional macro enables low.
set_case_analysis 1 [get_ports bist_mode]

# Shift is off while the March test runs.
set_case_analysis 0 [get_ports scan_en]

source constraints/itc_group_common.sdc
