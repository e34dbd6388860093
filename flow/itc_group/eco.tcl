source flow/itc_group/setup.tcl
set ::clock_tree_built 1
read_stage finish
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_false_path -setup -from [get_ports scan_en]

# PARASITICS
# Sign-off's own extraction of the finished layout, one file a corner (named by the kit's
# corner, such as slow_1p08V_125C.spef). Without it the round does not run: the route stage's
# estimates are what it corrects.
set signoff_parasitics [expr {[info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) : "$::env(BUILD)/signoff_parasitics_itc_group_finish/parasitics"}]
foreach corner $corners {
  set spef [glob -nocomplain $signoff_parasitics/${corner}_*.spef]
  if {[llength $spef] != 1} {
    error "eco: no sign-off parasitics of the $corner corner in $signoff_parasitics"
  }
  read_spef -corner $corner [lindex $spef 0]
}
puts [format "eco: before the round, slow corner setup WNS %.3f ns, fast corner hold WNS %.3f ns" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# REPAIR
# The timing view is written by this tool on sign-off's extraction, and the top checks the
# view's minimum period against the grade's 5.88 ns without margin. On the same extraction this
# tool read the group's worst register paths up to 0.23 ns slower than sign-off did, so the
# round repairs on the extraction to a margin of 0.05 ns beyond the cycle, as the view will
# read them.
remove_fillers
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
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]}]]
  }
  return $pins
}
set before [net_pins $block]

global_route -start_incremental

# CLOCK SINKS
# A leaf of the clock tree may keep a register that placement and repair moved away from it:
# in the first layout at the grade, two canceller sample flops hung 330 um south of their leaf
# buffer, among the history's read-data flops, and sign-off read 314 ps of clock slew at the
# typical corner (limit 150 ps) where every other clock pin had 150 ps or less at the slow
# corner. A clock pin whose slow-corner slew exceeds 0.16 ns (the typical corner read 0.83 of
# the slow one there) moves to the nearest leaf of the same root with fewer than eight loads.
set clock_slew_bound 0.16
set moved_sinks 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_slew_bound} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> root]} {
    error "eco: clock pin [get_full_name $pin] at [format %.3f $slew] ns is on [$net getName], no leaf net"
  }
  lassign [[$iterm getInst] getLocation] x y
  set best {}
  foreach candidate [$block getNets] {
    set name [$candidate getName]
    if {$name eq [$net getName] || ![regexp {^clknet_leaf_[0-9]+_(.*)$} $name -> candidate_root]} continue
    if {$candidate_root ne $root} continue
    if {[llength [$candidate getITerms]] > 8} continue
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $candidate]
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of $root has room for [get_full_name $pin]"
  }
  lassign $best distance target
  disconnect_pin [$net getName] $pin
  connect_pin [$target getName] $pin
  puts [format "eco: clock pin %s at %.3f ns moved from %s to %s, whose buffer is %.0f um away" \
    [get_full_name $pin] $slew [$net getName] [$target getName] [expr {$distance / 1000.0}]]
  incr moved_sinks
}
puts "eco: $moved_sinks clock pins moved to a nearer leaf"
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
# Only ends that miss get delay cells, so that the read-data paths keep their setup.
repair_timing -hold -hold_margin 0.03 -hold_missed_only

# Cells that stand keep their places: only new and resized cells move in legalization. By name,
# since repair may have removed or resized some of them.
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

# Wires of every net whose pins changed or moved are routed anew.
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
puts "eco: [expr {[llength [$block getInsts]] - [dict size $standing]}] cells more or less than before, [expr {[dict size $standing] - [llength $unchanged]}] standing cells changed or removed, $touched nets routed anew"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $report_dir/eco.antenna.rpt

# Saved ahead of extraction, which drops the router's patches from the database.
save_stage eco
write_verilog $build_dir/eco.v

# The router's extraction differs from sign-off's, so these figures are only a guide: sign-off
# judges the slack of this stage.
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
report_stage eco
puts [format "eco: slow corner setup WNS %.3f ns, fast corner hold WNS %.3f ns" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
