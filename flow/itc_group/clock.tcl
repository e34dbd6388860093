source flow/itc_group/setup.tcl
read_stage place

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer Metal4

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks.
# The SRAM clock pins come out of the same tree, as their read paths are the longest.
# A bound on skew keeps the builder from spending it on timing, and a distance between buffers
# made the tree three times deeper here (3.6 ns against 1.1 ns of latency).
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
repair_clock_nets
detailed_placement

# PORT BUDGETS
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
estimate_parasitics -placement

report_clock_skew > $report_dir/clock.skew.rpt
report_stage clock
save_stage clock
