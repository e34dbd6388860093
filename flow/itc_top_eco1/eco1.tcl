source flow/itc_top_eco1/setup.tcl
set ::clock_tree_built 1
read_db $::env(BUILD)/itc_top/eco.odb
read_constraints
set_wire_values
add_shift_mode
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set prefix eco1

# STANDING LAYOUT
set standing {}
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]}]]
  }
  return $pins
}
set before [net_pins $block]

global_route -start_incremental

# EDITS
# New cells wait in a list with the instance beside which they go. A pin that leaves its net
# puts the net on the list for the sweep.
set new_cells {}
set left_nets {}
set tie_count 0

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# A cone input: a new net, a register's output, an input port or a block's pin
proc reference_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new { return [new_net $name] }
    register - pin {
      set iterm [pin_of [instance $name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net "${::prefix}_net_[$iterm getInst]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco1: no port $name"
      }
      return [$bterm getNet]
    }
  }
  error "eco1: bad reference $reference"
}

proc leave_net {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend ::left_nets [$net getName]
    $iterm disconnect
  }
}

proc eco_cell {master name net_name} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::new_cells $inst
  new_net $net_name
}

proc eco_connect {cell pin reference} {
  set iterm [pin_of [instance $cell] $pin]
  leave_net $iterm
  $iterm connect [reference_net $reference]
}

# One tie cell for each pin, as the flow's tie repair leaves them, beside that pin's cell
proc add_tie {inst pin level} {
  lassign [expr {$level eq "high" ? $::tie_high : $::tie_low}] master output
  incr ::tie_count
  set tie [odb::dbInst_create $::block [$::db findMaster $master] "${::prefix}_tie_$::tie_count"]
  set net [new_net "${::prefix}_tie_net_$::tie_count"]
  [pin_of $tie $output] connect $net
  [pin_of $inst $pin] connect $net
  lappend ::new_cells $tie
  dict set ::beside [$tie getName] [$inst getName]
}

proc eco_tie {cell pin level} {
  set inst [instance $cell]
  leave_net [pin_of $inst $pin]
  add_tie $inst $pin $level
}

proc eco_endpoint {inst_name pin reference} {
  set iterm [pin_of [instance $inst_name] $pin]
  leave_net $iterm
  $iterm connect [reference_net $reference]
}

proc eco_endpoint_tie {inst_name pin level} {
  set inst [instance $inst_name]
  leave_net [pin_of $inst $pin]
  add_tie $inst $pin $level
}

set db [ord::get_db]
set beside {}
source $build_dir/edits.tcl
puts "eco1: [llength $new_cells] cells added, [llength [lsort -unique $left_nets]] nets lost a pin"

# SWEEP
# A net left with no load is removed with its driver, and so on up the cone. Registers and
# blocks stay: only the new netlist can drop one, and the edit script refuses that.
set removed {}
set queue [lsort -unique $left_nets]
while {[llength $queue] > 0} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  foreach iterm $drivers {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    set busy 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [[$input getNet] getName]
      }
    }
    lappend removed "[$inst getName] ([$master getName])"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco1: [llength $removed] cells swept: $removed"

# PLACEMENT
# Each new cell takes the nearest run of filler beside the cell it serves, so no standing cell
# moves. Filler that comes back whole is put back under its own name.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc fillers_by_row {} {
  set rows {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
  dict for {y fills} $rows {
    dict set rows $y [lsort -integer -index 0 $fills]
  }
  return $rows
}

set taken_fill {}
foreach inst $new_cells {
  set width [[$inst getMaster] getWidth]
  set name [$inst getName]
  if {[dict exists $beside $name]} {
    lassign [[instance [dict get $beside $name]] getLocation] target_x target_y
  } else {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[[$other getInst] getPlacementStatus] in {PLACED LOCKED FIRM}} {
          lappend xs [lindex [[$other getInst] getLocation] 0]
          lappend ys [lindex [[$other getInst] getLocation] 1]
        }
      }
    }
    set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set target_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  set best {}
  dict for {y fills} [fillers_by_row] {
    set run_start ""
    set run_width 0
    set run {}
    foreach fill $fills {
      lassign $fill x fill_width fill_inst
      if {$run_start eq "" || $x != $run_start + $run_width} {
        set run_start $x
        set run_width 0
        set run {}
      }
      incr run_width $fill_width
      lappend run $fill_inst
      while {[llength $run] > 1 && $run_width - [[[lindex $run 0] getMaster] getWidth] >= $width} {
        incr run_width -[[[lindex $run 0] getMaster] getWidth]
        set run_start [expr {$run_start + [[[lindex $run 0] getMaster] getWidth]}]
        set run [lrange $run 1 end]
      }
      if {$run_width >= $width} {
        set distance [expr {abs($run_start - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $run_start $y $run [[lindex $run 0] getOrient]]
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no room for $name"
  }
  lassign $best distance x y run orient
  foreach fill $run {
    lappend taken_fill [list [$fill getName] [[$fill getMaster] getName] [$fill getLocation] [$fill getOrient]]
    odb::dbInst_destroy $fill
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "eco1: %s at (%.2f, %.2f) um, %.2f um from its target, on %d fill cells" $name \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$distance / 1000.0}] [llength $run]]
}

# Every standing cell is locked while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ROUTING
# Wires of every net whose pins changed are routed anew; the rest keep theirs.
set after [net_pins $block]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
puts "eco1: [llength $touched] nets routed anew: $touched"
set handle [open $report_dir/eco1.rerouted w]
puts $handle [join $touched \n]
close $handle
global_route -end_incremental
detailed_route -output_drc $report_dir/eco1.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5

# ANTENNAS
# Repair and route again until the router's check is clean, three rounds at most.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $report_dir/eco1.antenna.$round.rpt]
  puts "eco1: antenna round $round, $violations violations"
  if {$violations == 0} break
  repair_antennas -ratio_margin 30 -iterations 5
  detailed_route -output_drc $report_dir/eco1.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
}

# FILL AND SUPPLIES
# Filler taken for the new cells goes back where its place is still free; the rest of the gaps
# are filled anew.
set restored 0
foreach fill $taken_fill {
  lassign $fill name master location orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  set box [$inst getBBox]
  set clear 1
  foreach other $new_cells {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set clear 0
    }
  }
  if {$clear} {
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    odb::dbInst_destroy $inst
  }
}
filler_placement $fill_cells
global_connect
puts "eco1: [llength $taken_fill] fill cells taken, $restored put back"
check_placement

save_stage eco1
write_verilog $build_dir/eco1.v

# The router's extraction is only a guide here: sign-off's extraction judges this stage.
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
report_stage eco1
puts [format "eco1: slow corner setup WNS %.3f ns, fast corner hold WNS %.3f ns, %s" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast] [shift_hold]]
