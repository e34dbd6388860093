# ENVIRONMENT
set group_clock [lindex [all_clocks] 0]
set group_period [get_property $group_clock period]

set_load 0.02 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $group_clock]

# PORT GROUPS
set equalizer_inputs [get_ports {eq_sample[*] eq_decision[*]}]
set band_inputs [get_ports {sym_valid sym_index[*] cfg_* upd_coef_* upd_status_clear
  edge_west_in edge_east_in bist_mode bist_enable bist_clear bist_write bist_read bist_addr[*] bist_data
  det_decision_valid}]
set band_outputs [get_ports {upd_acc_* upd_status[*] edge_west_out edge_east_out bist_fail[*]}]
set detector_inputs [get_ports {det_decision[*]}]
set detector_outputs [get_ports {det_sample[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# PORT BUDGETS
# The hand-off budgets at the pins with a port of the top behind them. Shift times every port
# against scan_clk. Pins that face the top's registers split the cycle evenly in func and mbist,
# and keep the tester's 40% in shift.
source [file join [file dirname [info script]] itc_port_budgets.tcl]
if {[get_name $group_clock] eq "scan_clk"} {
  set input_share(equalizer) $shift_group_budget
  set input_share(detector) $shift_group_budget
  set output_share(detector) $shift_group_budget
  set input_share(scan) $shift_group_budget
  set output_share(scan) $shift_group_budget
  set input_share(band) 0.40
  set output_share(band) 0.40
  set input_share(reset) 0.40
} else {
  set input_share(equalizer) $group_budget(equalizer)
  set input_share(detector) $group_budget(detector_in)
  set output_share(detector) $group_budget(detector_out)
  set input_share(scan) [expr {$top_budget(scan_in) + [scan_share_ns scan_in] / $group_period}]
  set output_share(scan) [expr {$top_budget(scan_out) + [scan_share_ns scan_out] / $group_period}]
  set input_share(band) 0.50
  set output_share(band) 0.50
  set input_share(reset) 0.25
}

# Equalizer samples and decisions, from the top's north ports across the band
set_input_delay {*}$outside -max [expr {$input_share(equalizer) * $group_period}] $equalizer_inputs
set_input_delay {*}$outside -min 0.0 $equalizer_inputs

# Band flops of the top, one cycle split evenly between the levels
set_input_delay {*}$outside -max [expr {$input_share(band) * $group_period}] $band_inputs
set_input_delay {*}$outside -min 0.0 $band_inputs
set_output_delay {*}$outside -max [expr {$output_share(band) * $group_period}] $band_outputs
set_output_delay {*}$outside -min 0.0 $band_outputs

# Core reset from the top's synchronizer flop in the band. Its tree reaches every flop of the
# group and took about 3 ns after placement, so the group takes three quarters of the cycle.
set_input_delay {*}$outside -max [expr {$input_share(reset) * $group_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Sequence detectors, through the south pins of the top
set_input_delay {*}$outside -max [expr {$input_share(detector) * $group_period}] $detector_inputs
set_input_delay {*}$outside -min 0.0 $detector_inputs
set_output_delay {*}$outside -max [expr {$output_share(detector) * $group_period}] $detector_outputs
set_output_delay {*}$outside -min 0.0 $detector_outputs

# Scan ports, from and to the top's west edge
set_input_delay {*}$outside -max [expr {$input_share(scan) * $group_period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {$output_share(scan) * $group_period}] $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
