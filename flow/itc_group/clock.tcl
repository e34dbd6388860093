source flow/itc_group/setup.tcl
read_stage place

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer Metal4

# SRAM CLOCK PINS
# The SRAMs' read data comes 5.6 ns after their clock at the slow corner, which leaves no room
# for the wire to the read-data flops if the macros are clocked with them. Their clock pins
# are taken off the clock net before the tree is built and hung on an earlier point of it
# after.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins [detach_macro_clocks $clock_net]

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks.
# A bound on skew keeps the builder from spending it on timing, and a distance between buffers
# made the tree three times deeper here (3.6 ns against 1.1 ns of latency).
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
repair_clock_nets

# LEAF SINKS
# The tree builder can hang a sink on a leaf far from it. In release 1.4 two canceller sample
# flops below the accumulator hung on a leaf in the lower pin channel, 377 um away, and
# sign-off read 314 ps of clock slew on them at the typical corner. A register or clock gate
# farther than 150 um from its leaf buffer moves to the nearest leaf of the same root that has
# fewer than eight sinks and whose clock arrives within 50 ps of its own leaf's. Leaves that
# drive clock gates arrive up to 0.6 ns before those that drive registers, since the tree
# balances the registers behind the gates, and a trial that took any leaf put a port register
# 0.57 ns early. Where no such leaf lies within 150 um, a copy of a leaf buffer that arrives
# with the sink's own is placed at the sink, on that buffer's input net, and becomes a leaf that
# later sinks may share.
proc leaf_sinks {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_(?:near)?[0-9]+_(.*)$} [$net getName] -> root]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lappend leaves [list $net $root [$driver getInst] $sinks]
  }
  return $leaves
}

proc sink_distance {iterm buffer} {
  lassign [[$iterm getInst] getLocation] x y
  lassign [$buffer getLocation] buffer_x buffer_y
  expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set sink_bound 150.0
set arrival_bound 0.05
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves [leaf_sinks $block]
set loads {}
set arrivals {}
foreach leaf $leaves {
  dict set loads [[lindex $leaf 0] getName] [llength [lindex $leaf 3]]
  dict set arrivals [[lindex $leaf 0] getName] [net_arrival [lindex $leaf 0]]
}
set moved_sinks 0
set new_leaves 0
set parent_loads {}
foreach leaf [leaf_sinks $block] {
  lassign $leaf net root buffer sinks
  foreach iterm $sinks {
    if {[string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} continue
    set distance [sink_distance $iterm $buffer]
    if {$distance <= $sink_bound} continue
    set best {}
    foreach candidate $leaves {
      lassign $candidate candidate_net candidate_root candidate_buffer
      if {$candidate_root ne $root || $candidate_net eq $net} continue
      if {[dict get $loads [$candidate_net getName]] >= 8} continue
      if {abs([dict get $arrivals [$candidate_net getName]] - [dict get $arrivals [$net getName]]) > $arrival_bound} continue
      set candidate_distance [sink_distance $iterm $candidate_buffer]
      if {$best eq "" || $candidate_distance < [lindex $best 0]} {
        set best [list $candidate_distance $candidate_net]
      }
    }
    if {$best eq "" || [lindex $best 0] > $sink_bound} {
      # The copy hangs on the input net of a leaf buffer like the sink's own, one that arrives
      # within the bound and still has room under the fanout limit, the nearest such.
      set parent {}
      foreach candidate $leaves {
        lassign $candidate candidate_net candidate_root candidate_buffer
        if {$candidate_root ne $root} continue
        if {abs([dict get $arrivals [$candidate_net getName]] - [dict get $arrivals [$net getName]]) > $arrival_bound} continue
        set input [lindex [lmap pin [$candidate_buffer getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
        set input_net [$input getNet]
        if {![dict exists $parent_loads [$input_net getName]]} {
          dict set parent_loads [$input_net getName] [llength [lmap pin [$input_net getITerms] {expr {[$pin isInputSignal] ? 1 : [continue]}}]]
        }
        if {[dict get $parent_loads [$input_net getName]] >= 8} continue
        set parent_distance [sink_distance $iterm [[$input_net getFirstOutput] getInst]]
        if {$parent eq "" || $parent_distance < [lindex $parent 0]} {
          set parent [list $parent_distance $input_net [[$input getMTerm] getName] $candidate_buffer]
        }
      }
      if {$parent eq ""} {
        error "clock: no leaf of $root has room for a copy near [[$iterm getInst] getName]"
      }
      lassign $parent parent_distance parent_net input_pin model
      set copy [odb::dbInst_create $block [$model getMaster] clkbuf_leaf_near${new_leaves}_$root]
      $copy setLocation {*}[[$iterm getInst] getLocation]
      $copy setPlacementStatus PLACED
      [$copy findITerm $input_pin] connect $parent_net
      dict incr parent_loads [$parent_net getName]
      set output [lindex [lmap pin [$model getITerms] {expr {[$pin isOutputSignal] ? [[$pin getMTerm] getName] : [continue]}}] 0]
      set target [odb::dbNet_create $block clknet_leaf_near${new_leaves}_$root]
      $target setSigType CLOCK
      [$copy findITerm $output] connect $target
      lappend leaves [list $target $root $copy {}]
      dict set loads [$target getName] 0
      dict set arrivals [$target getName] [dict get $arrivals [$net getName]]
      incr new_leaves
      set best [list [sink_distance $iterm $copy] $target]
    }
    lassign $best new_distance target
    puts [format "clock: %s moved from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] [$net getName] \
      $distance [$target getName] $new_distance]
    $iterm disconnect
    $iterm connect $target
    dict incr loads [$net getName] -1
    dict incr loads [$target getName]
    incr moved_sinks
  }
}
puts "clock: $moved_sinks sinks moved to a nearer leaf, $new_leaves new leaves"
detailed_placement
repair_clock_nets

# PORT BUDGETS
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SAMPLE DELAY CLOCK TRUNK
# The tree's nets near the sample delay macros arrive 0.2 ns before the registers' mean at the
# earliest, and its root stands 900 um away by the clock pin. A trunk of strong buffers at most
# 400 um apart runs from the clock pin to the macros, and the registers' tree is delayed at its
# root until they follow the trunk's end by the lead and a branch buffer.
set trunk_macros [lsearch -all -inline -glob -index 0 [lmap entry $sram_clock_pins {
  list [[lindex $entry 0] getName] [lindex $entry 0] [lindex $entry 1]}] *sample_delay*]
set sum_x 0
set sum_y 0
set count 0
foreach entry $trunk_macros {
  lassign $entry name inst pins
  foreach pin $pins {
    set box [[$inst findITerm $pin] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
}
set end_x [expr {$sum_x / $count}]
set end_y [expr {$sum_y / $count}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set micron [$block getDbUnitsPerMicron]
set run [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($micron)}]
set stages [expr {max(2, int(ceil($run / 400.0)))}]
set net $clock_net
for {set index 0} {$index < $stages} {incr index} {
  set fraction [expr {($index + 1.0) / $stages}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_trunk_buffer$index]
  $buffer setLocation [expr {round($start_x + $fraction * ($end_x - $start_x))}] [expr {round($start_y + $fraction * ($end_y - $start_y))}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block sram_trunk$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
}
set trunk_end $net
detailed_placement
estimate_parasitics -placement

proc mean_register_arrival {} {
  mean_pin_arrival [lmap pin [get_pins -hierarchical */CLK] {expr {[string match spare_* [get_full_name $pin]] ? [continue] : $pin}}]
}

set sample_delay_lead 1.1
set root_pin ""
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
    set root_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
if {$root_pin eq ""} {
  error "clock: no root buffer of the tree on [$clock_net getName]"
}
set wanted [expr {[net_arrival $trunk_end] + 0.2 + $sample_delay_lead}]
set root_cells 0
if {[mean_register_arrival] < $wanted} {
  set root_cells [pad_clock $root_pin $wanted mean_register_arrival group_root {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8} \
    {estimate_parasitics -placement}]
}
puts [format "clock: trunk of %d buffers over %.0f um ends at %.3f ns, %d cells at the tree's root, registers' mean %.3f ns" \
  $stages $run [net_arrival $trunk_end] $root_cells [mean_register_arrival]]

# SRAM CLOCK BRANCHES
# Each macro is clocked ahead of the registers' mean arrival by its lead, so that its read data
# reaches the read-data flops within the grade's 5.88 ns. The sample delay macros' read data
# missed by 0.53 ns there with a lead of 0.5 ns, and their addresses had 1.0 ns to spare, so
# they lead by 1.1 ns. The history and accumulator macros' read data missed by 0.11 and
# 0.08 ns at a lead of 0.2 ns; since their write enable, address and word come from flops
# registered beside them, their write pins had 0.19 ns or more to spare there, and they
# lead by 0.6 ns.
set sram_clock_leads [list *history* 0.6 *accumulator* 0.6 * $sample_delay_lead]
set branches [attach_macro_clocks $sram_clock_pins $clock_net $sram_clock_leads [mean_register_arrival] \
  $report_dir/clock.sram.rpt]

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

set farthest {0 none}
foreach leaf [leaf_sinks $block] {
  lassign $leaf net root buffer sinks
  foreach iterm $sinks {
    if {[string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} continue
    set distance [sink_distance $iterm $buffer]
    if {$distance > [lindex $farthest 0]} {
      set farthest [list $distance [[$iterm getInst] getName] [$net getName]]
    }
  }
}
set report [open $report_dir/clock.sinks.rpt w]
puts $report [format "sinks moved to a nearer leaf %d, new leaves %d" $moved_sinks $new_leaves]
puts $report [format "largest sink-to-leaf distance %.1f um, %s on %s" {*}$farthest]
close $report
puts [format "clock: largest sink-to-leaf distance %.1f um, %s on %s" {*}$farthest]

report_clock_skew > $report_dir/clock.skew.rpt
report_clock_latency > $report_dir/clock.latency.rpt
report_stage clock
save_stage clock
