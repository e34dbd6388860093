source flow/itc_group/setup.tcl
read_stage place

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer Metal4

# SRAM CLOCK PINS
# The SRAMs' read data comes 5.6 ns after their clock at the slow corner, which leaves no room
# for the wire to the read-data flops if the macros are clocked with them. Their clock pins
# are taken off the clock net before the tree is built and hung on an earlier point of it
# after, so that they are clocked 0.2 to 0.5 ns before the registers. Their address and data
# inputs have over 4 ns to spare.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend pins [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
  lappend sram_clock_pins [list $inst $pins]
}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks.
# A bound on skew keeps the builder from spending it on timing, and a distance between buffers
# made the tree three times deeper here (3.6 ns against 1.1 ns of latency).
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
repair_clock_nets

# PORT BUDGETS
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK BRANCHES
# Each macro gets a buffer beside its clock pins, fed from a tree net within reach whose
# arrival brings the pins nearest the registers' mean arrival less the lead. The pick is
# corrected by the measured arrival for a few rounds. Arrivals are the slow corner's.
# The history macro leads by less: its write enable comes through a dozen gates from the
# input valid and missed at sign-off with the full lead, while its read data had 0.46 ns left.
# So does the accumulator macro, whose write data comes through the add and saturation of a
# 24-bit word: its group's timing view read that path 0.07 ns late in release 1.3 with the full
# lead, and the top missed the group's minimum period by as much. The sample delay macros lead
# by 0.5 ns: with 0.4 their read data reached the read-data flops 0.02 ns late in that view,
# and their inputs have over 4 ns to spare.
set sram_clock_lead 0.5
set history_clock_lead 0.2
set accumulator_clock_lead 0.2
set sram_clock_reach 600.0

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e10} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

# Tree nets of the clock's own polarity; the builder mixes buffers and inverters.
proc tree_nets {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master]} {
        set output X
        set next_inverted $inverted
      } elseif {[string match sg13g2_inv* $master]} {
        set output Y
        set next_inverted [expr {!$inverted}]
      } else {
        continue
      }
      set next [[$inst findITerm $output] getNet]
      if {$next eq "NULL" || [string match sram_clock* [$next getName]]} continue
      if {!$next_inverted} {
        lappend found [list $next $inst]
      }
      lappend queue [list $next $next_inverted]
    }
  }
  return $found
}

proc net_arrival {net} {
  set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
  return [get_property $driver arrival_max_rise]
}

proc feed_length {net x y} {
  set driver [[lindex [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""] 0] getInst]
  lassign [$driver getLocation] driver_x driver_y
  return [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc connect_branch {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  estimate_parasitics -placement
}

proc branch_arrival {branch} {
  set latest 0.0
  foreach pin [get_pins -of_objects [get_nets $branch] -filter "direction == input"] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

set tree [tree_nets $clock_net]
set branch_master sg13g2_buf_8

set branches {}
set index 0
foreach entry $sram_clock_pins {
  lassign $entry inst pins
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [[$inst findITerm $pin] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$sum_x / [llength $pins]}]
  set pin_y [expr {$sum_y / [llength $pins]}]

  set nearby {}
  foreach item $tree {
    lassign $item net driver
    lassign [$driver getLocation] x y
    if {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron) <= $sram_clock_reach} {
      lappend nearby $net
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_master] "sram_clock_buffer$index"]
  set branch_net [odb::dbNet_create $block "sram_clock$index"]
  $branch_net setSigType CLOCK
  [$buffer findITerm X] connect $branch_net
  foreach pin $pins {
    [$inst findITerm $pin] connect $branch_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "sram clock: [$inst getName] has [llength $nearby] tree nets within reach"
  if {[string match *history* [$inst getName]]} {
    set lead $history_clock_lead
  } elseif {[string match *accumulator* [$inst getName]]} {
    set lead $accumulator_clock_lead
  } else {
    set lead $sram_clock_lead
  }
  lappend branches [list $buffer $branch_net $nearby $lead]
  incr index
}
detailed_placement

# The branch's delay is taken as 0.15 ns and 0.2 ps a micron of the feed, then corrected by
# what was measured, and the best of eight rounds stays.
set registers_mean [mean_register_arrival]
set report [open $report_dir/clock.sram.rpt w]
foreach branch $branches {
  lassign $branch buffer branch_net nearby lead
  set target [expr {$registers_mean - $lead}]
  lassign [$buffer getLocation] buffer_x buffer_y
  set base 0.15
  set tried {}
  set kept {}
  set kept_error 1e9
  for {set round 0} {$round < 8} {incr round} {
    set best {}
    set best_error 1e9
    foreach net $nearby {
      if {$net in $tried || [llength [$net getITerms]] > 8} continue
      set error [expr {abs([net_arrival $net] + $base + 0.0002 * [feed_length $net $buffer_x $buffer_y] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $net
      }
    }
    if {$best eq {}} break
    connect_branch $buffer $best
    lappend tried $best
    set source [net_arrival $best]
    set arrival [branch_arrival [$branch_net getName]]
    set base [expr {$arrival - $source - 0.0002 * [feed_length $best $buffer_x $buffer_y]}]
    puts $report [format "%s round %d: from %s at %.3f, pins at %.3f, target %.3f" \
      [$branch_net getName] $round [$best getName] $source $arrival $target]
    # Late counts double, since it costs the read paths.
    set miss [expr {$arrival > $target ? 2 * ($arrival - $target) : $target - $arrival}]
    if {$miss < $kept_error} {
      set kept_error $miss
      set kept $best
    }
    if {$kept_error <= 0.05} break
  }
  connect_branch $buffer $kept
}
close $report

# REPAIR
# Hold into the SRAMs needed a margin of 0.1 ns at sign-off.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
estimate_parasitics -placement

set report [open $report_dir/clock.sram.rpt a]
puts $report [format "after repair: registers' mean %.3f" [mean_register_arrival]]
foreach branch $branches {
  set name [[lindex $branch 1] getName]
  puts $report [format "%s pins at %.3f" $name [branch_arrival $name]]
}
close $report

report_clock_skew > $report_dir/clock.skew.rpt
report_clock_latency > $report_dir/clock.latency.rpt
report_stage clock
save_stage clock
