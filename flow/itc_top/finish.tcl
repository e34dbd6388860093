source flow/itc_top/setup.tcl
set ::clock_tree_built 1
read_stage route
add_shift_mode

# CHECKS
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Saved ahead of extraction, which drops the router's patches from the database.
save_stage finish
write_verilog $build_dir/finish.v

# EXTRACTION
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
report_stage finish
puts [format "finish: slow corner setup WNS %.3f ns, TNS %.3f ns, fast corner hold WNS %.3f ns" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
puts "finish: [shift_hold]"
