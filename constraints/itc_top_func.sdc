# CLOCKS
# The core clock's period: the specification's 155 MHz, or the grade's period where a grade's
# constraints set grade_period and source this file.
set core_period [expr {[info exists grade_period] ? $grade_period : 6.45}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

# MODE
# Functional clocks and synchronized resets through the muxes; scan_clk reaches no register here.
set_case_analysis 0 [get_ports test_mode]
# Shift is timed in its own mode. The flow sets flow_scan_free to leave scan_en free, so
# that its repair also sees the paths between chained flops.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  # Scan flops take their functional data in this mode.
  set_case_analysis 0 [get_ports scan_en]
}
# Traffic: the MBIST controller is idle and every functional macro enable is free.
set_case_analysis 0 [get_pins {u_mbist_controller.mbist_active*/Q}]

source [file join [file dirname [info script]] itc_top_common.sdc]
source [file join [file dirname [info script]] itc_port_budgets.tcl]

# CLK: NORTH
set core [at_mean_arrival clk]
set north [get_ports {eq_sample[*] eq_decision[*] eq_valid}]
set_input_delay {*}$core -max [expr {$top_budget(equalizer) * $core_period}] $north
set_input_delay {*}$core -min 0.0 $north

# CLK: SOUTH
set south_in [get_ports {det_decision[*] det_decision_valid}]
set_input_delay {*}$core -max [expr {$top_budget(detector_in) * $core_period}] $south_in
set_input_delay {*}$core -min 0.0 $south_in
set south_out [get_ports {det_sample[*] det_sample_valid}]
set_output_delay {*}$core -max [expr {$top_budget(detector_out) * $core_period}] $south_out
set_output_delay {*}$core -min 0.0 $south_out

# REG_CLK: REGISTER PORT
set register [at_mean_arrival reg_clk]
set register_period 20.0
set request [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max [expr {0.50 * $register_period}] $request
set_input_delay {*}$register -min 0.0 $request
set response [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -max [expr {0.50 * $register_period}] $response
set_output_delay {*}$register -min 0.0 $response

# CLK: TEST PORTS
# The scan ports are static or idle here, and keep the tester's 40% against the core clock.
# Timing scan_out against an idle scan_clk would make a false crossing from every chain end.
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max [expr {$top_budget(scan_in) * $core_period}] $test_in
set_input_delay {*}$core -min 0.0 $test_in
set_output_delay {*}$core -max [expr {$top_budget(scan_out) * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# SHIFT
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
  # In the flow scan_en is free. It changes only in shift, where its setup is timed against
  # scan_clk with the whole shift period, so here it keeps only its hold checks.
  set_false_path -setup -from [get_ports scan_en]
}

# CROSSINGS
# Register port requests cross from reg_clk through a synchronizer, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Done flags and read data return from clk through a synchronizer, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check between asynchronous clocks: the synchronizers take any arrival.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check between asynchronous clocks, in the other direction alike.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# Both resets assert asynchronously and are released through synchronizers, bounded alike.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Asynchronous reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
