# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# MODE
# The clock muxes put scan_clk on the core and register clock roots, and the
# reset muxes pass rst_n and reg_rst_n straight to the domain resets.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] itc_top_common.sdc]
source [file join [file dirname [info script]] itc_port_budgets.tcl]

# SCAN_CLK: EVERY PORT
# The tester drives and samples every pin against the shift clock.
set scan [at_mean_arrival scan_clk]
set scan_period 40.0
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max [expr {$shift_top_budget * $scan_period}] $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max [expr {$shift_top_budget * $scan_period}] [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]
