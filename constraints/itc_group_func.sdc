# CLOCKS
# The core clock's period: the specification's 155 MHz, or the grade's period where a grade's
# constraints set grade_period and source this file.
set core_period [expr {[info exists grade_period] ? $grade_period : 6.45}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# MBIST is off in functional mode, so the macros' BIST pins stay idle. The flow leaves
# bist_mode free as well, so that its repair also sees the MBIST paths and the port's own
# hold, which shift times.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports bist_mode]
}

# Shift is off in functional mode. The flow sets flow_scan_free to leave scan_en free,
# so that its repair also sees the shift paths between chained flops.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/itc_group_common.sdc
