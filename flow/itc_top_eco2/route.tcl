source flow/itc_top_eco2/setup.tcl
set ::clock_tree_built 1
read_def $build_dir/eco2_edits.def
set block [ord::get_db_block]

# The global router assigns layers by slack, so the constraints are read: without them it put the
# abort nets on Metal3 and Metal1, at 0.5 ns more delay, where with them it chose Metal5.
read_constraints
set_wire_values
add_shift_mode
set_routing_layers -signal $signal_layers -clock $clock_layers

# HELD WIRES
# The router moves routed neighbours aside, whatever their wire type or dont_touch. The wires of
# the port nets, which the abstract describes, and of the clock tree are made special wires
# here, which it leaves alone. Holding every wire made the touched nets' routes 30% heavier and
# lost 0.5 ns on the abort, so other neighbours may move, and the finish stage counts them.
set handle [open $report_dir/eco2.rerouted]
set touched [split [string trim [read $handle]] \n]
close $handle
set held {}
set shapes 0
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[llength [$net getBTerms]] == 0 && [$net getSigType] ne "CLOCK"} continue
  if {[lsearch -exact $touched [$net getName]] >= 0} {
    error "eco2 route: touched net [$net getName] still has a wire"
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "eco2 route: [llength $held] nets held as $shapes special shapes, [llength $touched] to route"

# ROUTES
global_route
detailed_route -output_drc $report_dir/eco2.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5

# The held shapes include patches that DEF cannot hold as special wires, so they go before the
# routes are written.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $build_dir/eco2_routes.def
