source flow/itc_group/setup.tcl
source scripts/view_constraints.tcl
set ::clock_tree_built 1
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "eco"}]
read_db [stage_path $view_stage odb]
read_view_constraints $flow_sdc clk
set_drive 0 [get_ports clk]
set_wire_values
set_propagated_clock [all_clocks]

# ABSTRACT
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

# TIMING VIEW
# On sign-off's own extraction of the view stage's layout (the ECO round's): on the router's, the views came out up to
# 0.29 ns optimistic on the outputs at the slow corner, and the top was timed on them.
if {$view_stage in {finish eco}} {
  set spef [glob -nocomplain $::env(BUILD)/signoff_parasitics_itc_group/parasitics/$::env(CORNER)_*.spef]
  if {[llength $spef] != 1} {
    error "views: no sign-off parasitics of the $::env(CORNER) corner"
  }
  read_spef [lindex $spef 0]
} else {
  estimate_parasitics -placement
}

# CLOCK INSERTION
# The top balances each group's clock pin against the registers' mean arrival inside it.
set latency [open $build_dir/${level}_$::env(CORNER).latency w]
puts $latency [format %.4f [mean_clock_arrival clk]]
close $latency

write_timing_model -corner $::env(CORNER) -library_name ${level}_$::env(CORNER) $build_dir/${level}_$::env(CORNER).lib
