source flow/itc_top/setup.tcl
read_stage place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer Metal4

# CLOCK TREES
# The core tree starts at its clock mux in the middle of the band, the register tree at its
# own at the west end. The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold
# at most eight sinks. The groups' clock pins are balanced with the latency that their timing
# views give. A bound on skew keeps the builder from spending it on timing.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
repair_clock_nets
detailed_placement

# PORT BUDGETS
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
add_shift_mode
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew > $report_dir/clock.skew.rpt
report_stage clock
puts [format "clock: slow corner setup WNS %.3f ns, TNS %.3f ns, fast corner hold WNS %.3f ns" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
puts "clock: [shift_hold]"
save_stage clock
