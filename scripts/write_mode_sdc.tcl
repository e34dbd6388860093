set level $::env(LEVEL)
set mode $::env(VIEW_MODE)
source flow/$level/setup.tcl
read_db [stage_path $::env(VIEW_STAGE) odb]
set_wire_values

# PARASITICS
foreach corner $corners {
  set spef [glob -nocomplain $::env(VIEW_SPEF_DIR)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    error "write_mode_sdc: [llength $spef] parasitics files for the $corner corner in $::env(VIEW_SPEF_DIR)"
  }
  read_spef -corner $corner [lindex $spef 0]
}

# CONSTRAINTS
# Read with the tree taken as built, so that the port budgets take their reference pins from this
# layout's clock arrivals, and written back with those pins, so that the file stands alone.
set ::clock_tree_built 1
set constraints constraints/${level}_$mode.sdc
read_sdc $constraints
write_sdc -digits 4 $::env(VIEW_SDC)

# SOURCE
set handle [open $::env(VIEW_SDC)]
set text [read $handle]
close $handle
set handle [open $::env(VIEW_SDC) w]
puts $handle "# Written by scripts/write_mode_sdc.tcl from $constraints on the $::env(VIEW_STAGE) layout of $level\
  with sign-off's parasitics"
puts -nonewline $handle $text
close $handle
