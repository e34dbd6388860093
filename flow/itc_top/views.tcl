source flow/itc_top/setup.tcl
source scripts/view_constraints.tcl
set ::clock_tree_built 1
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "eco"}]
read_db [stage_path $view_stage odb]
read_view_constraints $flow_sdc $clock_ports
set_drive 0 [get_ports $clock_ports]
set_wire_values
set_propagated_clock [all_clocks]

# ABSTRACT
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

# TIMING VIEW
# The groups inside are timed by their own views of the same corner, and the top's wires by
# sign-off's extraction, as the group's views are.
set spef [glob -nocomplain $::env(BUILD)/views/extraction/itc_top/parasitics/$::env(CORNER)_*.spef]
if {[llength $spef] != 1} {
  error "views: no sign-off parasitics of the $::env(CORNER) corner"
}
read_spef [lindex $spef 0]
write_timing_model -corner $::env(CORNER) -library_name ${level}_$::env(CORNER) $build_dir/${level}_$::env(CORNER).lib
