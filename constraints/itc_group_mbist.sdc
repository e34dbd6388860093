# CLOCKS
# The core clock's period: the specification's 155 MHz, or the grade's period where a grade's
# constraints set grade_period and source this file.
set core_period [expr {[info exists grade_period] ? $grade_period : 6.45}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# The top holds bist_mode high for the whole March test, and the functional macro enables low.
set_case_analysis 1 [get_ports bist_mode]

# Shift is off while the March test runs.
set_case_analysis 0 [get_ports scan_en]

source constraints/itc_group_common.sdc
