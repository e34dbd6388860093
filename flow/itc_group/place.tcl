source flow/itc_group/setup.tcl
read_stage pdn

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set placement_density 0.62

# FIRST PLACEMENT
# Synthesis buffers were chosen without places; placement and repair build them anew.
remove_buffers
global_placement -density $placement_density

# SCAN CHAINS
# Stitched on the first placement, so that each chain follows its cells, and placed again
# with the chain wires in.
stitch_scan_chains $scan_flop_master $scan_chain_count sg13g2_buf_2
global_placement -timing_driven -skip_initial_place -density $placement_density

# PORT BUFFERS
# Every switching port gets a buffer. The mode inputs under case analysis are skipped by
# buffer_ports, so they get theirs by hand.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {bist_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# REPAIR
# scan_en reaches every flop and clock gate: repair_design builds its tree under the fanout limit.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
detailed_placement
estimate_parasitics -placement

report_stage place
save_stage place
