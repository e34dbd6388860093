source flow/itc_top/setup.tcl
set ::clock_tree_built 1
read_stage eco
add_shift_mode
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [port_nets]

# SIGN-OFF PARASITICS
# The ECO round repairs on sign-off's extraction of the finish stage, and its new cells and
# wires only on the router's estimate, which read the long port and register-file wires up to
# 0.34 ns faster than sign-off does. This round sizes cells on sign-off's extraction of the
# ECO round itself.
set signoff_parasitics $::env(BUILD)/signoff_parasitics_itc_top_eco/parasitics
set spefs [lmap corner $corners {lindex [glob -nocomplain $signoff_parasitics/${corner}_*.spef] 0}]
if {"" in $spefs} {
  error "resize: no sign-off parasitics of the ECO round in $signoff_parasitics"
}
foreach corner $corners spef $spefs {
  read_spef -corner $corner $spef
  read_spef -corner shift_$corner $spef
  read_spef -corner mbist_$corner $spef
}

# REPAIR
set block [ord::get_db_block]
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set standing [$inst getName] [[$inst getMaster] getName]
  }
}
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]}]]
  }
  return $pins
}
set before [net_pins $block]
remove_fillers
global_route -start_incremental

# SCAN WIRES
# The scan wires run from the west edge up to 4.4 mm to their group pins, whose clock comes up
# to 0.16 ns early at the slow corner (design review, L6). Repair on the router's estimates
# left some of them weak: scan_in[9] crossed 2.2 mm through three buf_2 cells in 1.73 ns, where
# scan_in[26] crossed 4.4 mm through 16x inverters in 1.24 ns (run 87). Every buffer and
# inverter between a scan port and its group pin takes the strongest drive of its kind, and
# the wires at its pins are routed anew.
set strongest {buf sg13g2_buf_16 inv sg13g2_inv_16}
set sized {}
foreach path [port_paths] {
  if {![string match {scan_*} [lindex $path 1]]} continue
  foreach object [lindex $path 3] {
    set inst [$block findInst [get_full_name $object]]
    if {$inst eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} continue
    set master [dict get $strongest $kind]
    if {[[$inst getMaster] getName] eq $master || [$inst getName] in $sized} continue
    replace_cell [get_cells [$inst getName]] $master
    lappend sized [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "resize: [llength $sized] buffers and inverters of the scan wires at their strongest drive"
set scan_cells [get_cells $sized]

set_mode func
set_dont_touch $scan_cells
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.03 -hold_missed_only
unset_dont_touch $scan_cells

# PLACEMENT AND ROUTES OF THE CHANGED CELLS
set unchanged {}
dict for {name master} $standing {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    lappend unchanged $inst
  }
}
foreach inst $unchanged { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }
set after [net_pins $block]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "resize: $touched nets routed anew"
global_route -end_incremental
detailed_route -output_drc $report_dir/resize.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
filler_placement $fill_cells
global_connect
check_antennas -report_file $report_dir/resize.antenna.rpt
save_stage resize
write_verilog $build_dir/resize.v
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
report_stage resize
puts [format "resize: slow corner setup WNS %.3f ns, fast corner hold WNS %.3f ns, %s" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast] [shift_hold]]
