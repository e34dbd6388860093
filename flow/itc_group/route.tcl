source flow/itc_group/setup.tcl
set ::clock_tree_built 1
read_stage clock
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# Detailed routing takes seconds here, so Metal2 keeps half its tracks for global routing: with a
# third, the column beside the stack, where the pin channels' wires turn south, went over.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# SCAN ENABLE
# scan_en changes only in shift, where sign-off times it against the shift clock, as the top's
# flow constraints do. Its setup at the functional clock was the worst path here and stopped the
# repair short of the register paths that the timing view is written from.
set_false_path -setup -from [get_ports scan_en]

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/route.congestion.rpt
estimate_parasitics -global_routing
# Sign-off extracts at 1.12 times the nominal capacitance at the slow corner, and long port
# and read-data nets came out a few fF over the limit with a 20% margin.
repair_design -slew_margin 30 -cap_margin 30
# The timing view takes its minimum period from the worst register path on sign-off's extraction,
# which read 0.08 ns slower than the router's here, and the top checks that period against the
# cycle without margin. In release 1.3 the view read the worst paths up to 0.19 ns slower than
# the router, so the repair aims 0.22 ns beyond the cycle.
repair_timing -setup -setup_margin 0.22
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
# The port nets take diodes like any other.
set port_nets [lmap net [[ord::get_db_block] getNets] {expr {[$net isDoNotTouch] && ![string match spare_* [$net getName]] ? $net : [continue]}}]
foreach net $port_nets { $net setDoNotTouch 0 }
repair_antennas -ratio_margin 30 -iterations 5
foreach net $port_nets { $net setDoNotTouch 1 }

# FILL
# Filler only: the kit's decap cells break rule M1.b beside some cells.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter 64
check_antennas -report_file $report_dir/route.antenna.rpt

report_stage route
save_stage route
