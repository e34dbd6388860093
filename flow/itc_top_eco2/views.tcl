source flow/itc_top_eco2/setup.tcl
source scripts/view_constraints.tcl
set ::clock_tree_built 1
read_db [stage_path eco2 odb]
read_view_constraints $flow_sdc $clock_ports
set_drive 0 [get_ports $clock_ports]
set_wire_values
set_propagated_clock [all_clocks]

# ABSTRACT
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

# TIMING VIEW
# As for the released top: the groups by their own views of the same corner, the top's wires by
# sign-off's extraction of the ECO'd layout.
set spef [glob -nocomplain $::env(BUILD)/views/extraction/itc_top_eco2/parasitics/$::env(CORNER)_*.spef]
if {[llength $spef] != 1} {
  error "views: no sign-off parasitics of the $::env(CORNER) corner"
}
read_spef [lindex $spef 0]
write_timing_model -corner $::env(CORNER) -library_name ${level}_$::env(CORNER) $build_dir/${level}_$::env(CORNER).lib
