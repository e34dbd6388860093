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

# The round repairs timing only: every clock pin stays on its leaf.
proc clock_sinks {block} {
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    dict set sinks [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $sinks
}
set clock_before [clock_sinks $block]

global_route -start_incremental

repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
# Only ends that miss get delay cells, so that the read-data paths keep their setup.
repair_timing -hold -hold_margin 0.03 -hold_missed_only

set clock_after [clock_sinks $block]
if {$clock_after ne $clock_before} {
  error "eco: the round changed the pins of a clock net"
}
puts "eco: no clock pin moved"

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
