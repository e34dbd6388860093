source flow/itc_top/setup.tcl
read_stage place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [port_nets]
set_wire_rc -clock -layer Metal4

# GROUP CLOCK PINS
# The builder balanced the groups' pins coarsely, and a long branch with a wire buffer brought
# the farthest group 0.65 ns after the nearest. They come off the core clock net before the
# tree is built and get their own feeds after.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_clock_net [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet]
set group_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $group_master} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $core_clock_net} {
    error "clock: [$inst getName]/clk is not on the core clock net"
  }
  $iterm disconnect
  lappend group_clock_pins [list [$inst getName] $iterm]
}
set group_clock_pins [lsort -dictionary -index 0 $group_clock_pins]

# CONTEXT MACRO CLOCK PINS
# The context macros' read data reach the lanes' context registers 5.9 ns after the macros'
# clock at the slow corner, over the grade's 5.88 ns, so they are clocked ahead of the core
# registers on their own branches of the tree.
set context_clock_pins [detach_macro_clocks $core_clock_net]
if {[llength $context_clock_pins] != 4} {
  error "clock: [llength $context_clock_pins] context macros on the core clock net, not 4"
}

# CLOCK TREES
# The core tree starts at its clock mux in the middle of the band, the register tree at its
# own at the west end. The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold
# at most eight sinks. A bound on skew keeps the builder from spending it on timing.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
repair_clock_nets
detailed_placement

# CONTEXT MACRO BRANCHES
# A lead of 0.8 ns: the macros' read data missed by 0.32 ns at the grade without one, and their
# address, data and BIST inputs had 2.8 ns to spare. Arrivals are taken in the functional mode
# alone, before shift adds its own clock to the same pins.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_registers_mean [mean_pin_arrival [all_registers -clock clk -clock_pins]]
attach_macro_clocks $context_clock_pins $core_clock_net {* 0.8} $core_registers_mean $report_dir/clock.sram.rpt

# PORT BUDGETS
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
add_shift_mode
estimate_parasitics -placement


# GROUP CLOCK FEEDS
# Each group's pin is driven from the core clock mux by a chain of strong buffers along the
# band, at most 400 um apart. The registers inside a group follow its pin by the mean latency
# that the group's own views measured, so each pin is brought to the top registers' mean
# arrival less that latency. A pin that cannot be reached that early sets the target for all,
# and the top's own tree is delayed at its root to match.
# The balance is made at the fast corner, where hold is timed. Cells and wires scale apart
# between the corners, so one balance cannot serve both, and the pins keep the residual at the
# slow corner, where the port paths have setup slack to spare.
set balance_corner fast
set latency_file $::env(BUILD)/itc_group/itc_group_$balance_corner.latency
set handle [open $latency_file]
set group_latency [string trim [read $handle]]
close $handle

set mux_box [[$block findInst u_core_clock_mux.u_cell] getBBox]
set mux_x [expr {([$mux_box xMin] + [$mux_box xMax]) / 2}]
set mux_y [expr {([$mux_box yMin] + [$mux_box yMax]) / 2}]
set feed_master [[ord::get_db] findMaster sg13g2_buf_16]
set feed_spacing [expr {400.0 * $micron}]
set feeds 0
set last_feed {}
foreach entry $group_clock_pins {
  lassign $entry group_name iterm
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [$box yMax]
  set run_x [expr {abs($pin_x - $mux_x)}]
  set run [expr {$run_x + abs($mux_y - $pin_y)}]
  set count [expr {max(1, int(ceil($run / $feed_spacing)))}]
  set net $core_clock_net
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$run * ($index + 0.5) / $count}]
    if {$along <= $run_x} {
      set x [expr {$mux_x + ($pin_x > $mux_x ? $along : -$along)}]
      set y $mux_y
    } else {
      set x $pin_x
      set y [expr {$mux_y - ($along - $run_x)}]
    }
    set buffer [odb::dbInst_create $block $feed_master "${group_name}_clock_feed$index"]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${group_name}_clock_net$index"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    incr feeds
  }
  dict set last_feed $group_name [$buffer getName]
  $iterm connect $net
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "clock: $feeds feed buffers for [llength $group_clock_pins] group clock pins"

proc group_arrivals {} {
  set arrivals {}
  foreach entry $::group_clock_pins {
    lappend arrivals [clock_arrival $::balance_corner [get_pins [lindex $entry 0]/clk]]
  }
  return $arrivals
}

# Buffers scale with the corners much as the trees do.
set pad_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8}
set estimate {estimate_parasitics -placement}
set top_root_pin ""
foreach iterm [$core_clock_net getITerms] {
  if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
    set top_root_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
if {$top_root_pin eq ""} {
  error "clock: no root buffer of the top's tree on [$core_clock_net getName]"
}
set latest [tcl::mathfunc::max {*}[group_arrivals]]
set top_mean [mean_clock_arrival clk $balance_corner]
set root_cells 0
if {$latest > $top_mean - $group_latency + 0.02} {
  set root_cells [pad_clock $top_root_pin [expr {$latest + $group_latency}] [list mean_clock_arrival clk $balance_corner] top_root \
    $pad_cells $estimate]
  set top_mean [mean_clock_arrival clk $balance_corner]
}
set target [expr {$top_mean - $group_latency}]
# The group's clock pin carries 0.4 pF, so the padding goes ahead of the last feed buffer.
foreach entry $group_clock_pins {
  set name [lindex $entry 0]
  pad_clock [get_pins [dict get $last_feed $name]/A] $target [list clock_arrival $balance_corner [get_pins $name/clk]] ${name}_clock \
    $pad_cells $estimate
}
detailed_placement
estimate_parasitics -placement
foreach corner $corners {
  set handle [open $::env(BUILD)/itc_group/itc_group_$corner.latency]
  set latency [string trim [read $handle]]
  close $handle
  set top_mean [mean_clock_arrival clk $corner]
  puts [format "clock: %s corner top registers %.3f ns, group latency %.3f ns, %d cells at the top's root, group pins %s ns against the target" \
    $corner $top_mean $latency $root_cells \
    [lmap entry $group_clock_pins {format %+.3f [expr {[clock_arrival $corner [get_pins [lindex $entry 0]/clk]] - $top_mean + $latency}]}]]
}

# SHIFT CLOCK BALANCE
# In shift scan_clk reaches the register tree by the west pins, but the core tree only from the
# middle of the die, 2.4 ns later at the slow corner, so the register port's flops lay far from
# the mean that the tester's budgets count from. Delay cells in front of the register mux's scan
# input close that gap. The functional and MBIST modes never select this branch.
proc mean_scan_arrival {scene pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {[regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  expr {$total / $count}
}

set register_clock_pins [all_registers -clock reg_clk -clock_pins]
set core_clock_pins [all_registers -clock clk -clock_pins]
set scan_input [get_pins u_register_clock_mux.u_cell/A1]
set block [ord::get_db_block]
set mux_location [lmap value [[$block findInst u_register_clock_mux.u_cell] getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
set core_latency [mean_scan_arrival shift_slow $core_clock_pins]
set gap [expr {$core_latency - [mean_scan_arrival shift_slow $register_clock_pins]}]
set step 0.6
set delay_cells 0
while {$gap > $step / 2 && $delay_cells < 12} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $scan_input -location $mux_location \
    -buffer_name scan_clock_delay$delay_cells -net_name scan_clock_delayed$delay_cells
  incr delay_cells
  set last $gap
  set gap [expr {$core_latency - [mean_scan_arrival shift_slow $register_clock_pins]}]
  set step [expr {$last - $gap}]
}
foreach corner $corners {
  puts [format "clock: %d delay cells, shift %s register tree %.3f ns, core tree %.3f ns" $delay_cells $corner \
    [mean_scan_arrival shift_$corner $register_clock_pins] [mean_scan_arrival shift_$corner $core_clock_pins]]
}

# RESET SYNCHRONIZER
# The core reset leaves its synchronizer at the full latency of the tree and then has less than
# a nanosecond at the slow corner to reach the groups' reset pins, whose views carry the groups'
# own trees. The last stage therefore takes its clock from a net higher up the tree, at least
# 0.4 ns earlier and with the same polarity. The removal checks at the core flops lose as much.
# The net higher up reaches the flop over a long wire, whose slew at its clock pin was twice
# the limit, so a buffer beside the flop drives the pin, and the pick allows for its delay.

set sync_flop [get_full_name [get_cells {u_core_reset_sync.sync_rst_n$*}]]
set sync_clock [[$block findInst $sync_flop] findITerm CLK]
set leaf_arrival [clock_arrival slow [get_pins $sync_flop/CLK]]
set net [$sync_clock getNet]
set target NULL
set inverted 0
while {[set driver [$net getFirstOutput]] ne "NULL"} {
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match clkbuf* [$inst getName]] || ![string match {sg13g2_[bi][un][fv]_*} $master]} break
  if {[string match sg13g2_inv_* $master]} {
    set inverted [expr {!$inverted}]
  }
  set net [[$inst findITerm A] getNet]
  if {$inverted || [llength [$net getITerms]] > 8} continue
  set target $net
  if {$leaf_arrival - [clock_arrival slow [get_pins [$inst getName]/A]] >= 0.55} break
}
if {$target ne "NULL"} {
  $sync_clock disconnect
  $sync_clock connect $target
  lassign [[$sync_clock getInst] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $sync_flop/CLK] \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name reset_sync_clock_buffer -net_name reset_sync_clock
  estimate_parasitics -placement
}
puts [format "clock: core reset synchronizer clocked from %s, %.3f ns before its leaf" \
  [expr {$target ne "NULL" ? [$target getName] : "its leaf"}] \
  [expr {$leaf_arrival - [clock_arrival slow [get_pins $sync_flop/CLK]]}]]

# REPAIR
puts "clock: [constrain_port_shares 0.10] port paths held to their share of the cycle"
puts "clock: [constrain_band_outputs]"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
set port_paths [port_path_objects]
set_dont_touch $port_paths
repair_timing -hold -hold_margin 0.05
unset_dont_touch $port_paths
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew > $report_dir/clock.skew.rpt
report_stage clock
puts [format "clock: slow corner setup WNS %.3f ns, TNS %.3f ns, fast corner hold WNS %.3f ns" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
puts "clock: [shift_hold]"
save_stage clock
