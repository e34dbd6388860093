# FLOW CONSTRAINTS FOR A TIMING VIEW
# The mode files give every input a driving cell, which sign-off asks for. OpenROAD's model
# writer counts a clock port's driver into every arc of the view, and set_drive cannot take it
# back once the SDC has set it, so the named ports are left out of set_driving_cell while the
# file is read.
proc read_view_constraints {sdc undriven} {
  set ::view_undriven $undriven
  rename ::set_driving_cell ::view_set_driving_cell
  proc ::set_driving_cell {args} {
    set ports [delete_from_list [lindex $args end] [get_ports $::view_undriven]]
    if {[llength $ports]} {
      view_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
  }
  set ::flow_scan_free 1
  read_sdc $sdc
  rename ::set_driving_cell {}
  rename ::view_set_driving_cell ::set_driving_cell
}
