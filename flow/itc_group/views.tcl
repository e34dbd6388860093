source flow/itc_group/setup.tcl
set ::clock_tree_built 1
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "finish"}]
read_stage $view_stage
set_propagated_clock [all_clocks]

# The clock port's driving cell would count into every arc of the view, so it is ideal here.
set_drive 0 [get_ports clk]

# ABSTRACT
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

# TIMING VIEW
if {$view_stage eq "finish"} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
write_timing_model -corner $::env(CORNER) -library_name ${level}_$::env(CORNER) $build_dir/${level}_$::env(CORNER).lib
