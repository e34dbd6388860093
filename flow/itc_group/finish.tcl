source flow/itc_group/setup.tcl
set ::clock_tree_built 1
read_stage route
set_propagated_clock [all_clocks]

# CHECKS
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Saved before extraction, which drops the router's patches.
save_stage finish
write_verilog $build_dir/finish.v

# EXTRACTION
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
report_stage finish
