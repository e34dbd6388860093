source flow/itc_top/setup.tcl
set ::clock_tree_built 1
read_stage clock
add_shift_mode

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [port_nets]
# Metal3 and Metal5 carry the band's long horizontal routes, so Metal3 is kept lighter than
# in the group.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# SCAN INPUT BUFFERS
# The scan inputs come in on the west edge and run up to 2.2 mm to their group pins, and
# placement left some of their port buffers far from the pin, where the wire ahead of the
# buffer, which no repair may touch, took up to 1.2 ns. A new buffer beside such a pin takes
# the port, and the long wire behind it is repaired with the other port paths.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set scan_buffers 0
foreach port [$block getBTerms] {
  if {![string match {scan_in*} [$port getName]]} continue
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set pin_box [$port getBBox]
  set x [expr {max([$pin_box xMin], [$core_box xMin]) + 5 * $micron}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
  if {abs($load_x - $x) + abs($load_y - $y) < 300 * $micron} continue
  unset_dont_touch [get_nets [$net getName]]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name scan_in_port_buffer$scan_buffers -net_name scan_in_port_buffered$scan_buffers
  set_dont_touch [get_nets [$net getName]]
  incr scan_buffers
}
detailed_placement
puts "route: $scan_buffers scan inputs buffered again beside their pins"

# GROUP ANTENNAS
# The groups' abstract carries no antenna figures, so a long net into a group input, or from
# a group output into a gate, can break the rule in the GDS while the router's check passes.
# A diode goes next to each group input pin, on the top's side, and next to each gate that
# a group output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master group_antenna$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}

foreach group [$block getInsts] {
  if {[[$group getMaster] getName] ne $group_master} continue
  set outline [$group getBBox]
  foreach iterm [$group getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set y [expr {[$box yMin] > ([$outline yMin] + [$outline yMax]) / 2 ? [$outline yMax] + 2 * $micron : [$outline yMin] - 6 * $micron}]
      add_diode $net [$box xMin] $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "route: $diodes antenna diodes at the groups' pins"
global_connect
detailed_placement
check_placement

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/route.congestion.rpt
estimate_parasitics -global_routing
# The limits count from the port's arrival, which carries the reference register's clock
# latency, so they are set again whenever the parasitics change.
puts "route: [constrain_port_shares 0.10] port paths held to their share of the cycle"
puts "route: [constrain_band_outputs]"
repair_timing -setup -setup_margin 0.03 -skip_pin_swap

set port_paths [port_path_objects]
set_dont_touch $port_paths
repair_timing -hold -hold_margin 0.05
unset_dont_touch $port_paths
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
# The port nets take diodes like any other: the reg_addr nets from the west pins broke the rule
# with their nets untouchable (run 48). They stay free through detailed routing, whose own
# antenna repair left reg_wdata[22] at a ratio of 797 on its untouchable net (run 77).
unset_dont_touch [port_nets]
repair_antennas -ratio_margin 30 -iterations 5

# FILL
# Filler only: the kit's decap cells break rule M1.b beside some cells.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter 64
set_dont_touch [port_nets]

# ROUTED REPAIR
# Extracted wires came out 0.39 ns slower than the global routes' estimate on the long band
# routes, so timing is repaired once more on the extracted design.
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
constrain_port_shares 0.10
constrain_band_outputs
set port_paths [port_path_objects]
set_dont_touch $port_paths
repair_routed_timing -setup_margin 0.05 -hold_margin 0.03 -extract_args [list -ext_model_file $extraction_rules]
unset_dont_touch $port_paths
check_antennas -report_file $report_dir/route.antenna.rpt

report_stage route
puts "route: [shift_hold]"
save_stage route
