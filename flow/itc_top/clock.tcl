source flow/itc_top/setup.tcl
read_stage place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer Metal4

# CLOCK TREES
# The core tree starts at its clock mux in the middle of the band, the register tree at its
# own at the west end. The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold
# at most eight sinks. The groups' clock pins are balanced with the latency that their timing
# views give. A bound on skew keeps the builder from spending it on timing.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
repair_clock_nets
detailed_placement

# PORT BUDGETS
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
add_shift_mode
estimate_parasitics -placement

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
proc clock_arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

set sync_clock [[$block findInst {u_core_reset_sync.sync_rst_n$_DFF_PN0_}] findITerm CLK]
set leaf_arrival [clock_arrival slow [get_pins {u_core_reset_sync.sync_rst_n$_DFF_PN0_/CLK}]]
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
  if {$leaf_arrival - [clock_arrival slow [get_pins [$inst getName]/A]] >= 0.4} break
}
if {$target ne "NULL"} {
  $sync_clock disconnect
  $sync_clock connect $target
}
puts [format "clock: core reset synchronizer clocked from %s, %.3f ns before its leaf" \
  [expr {$target ne "NULL" ? [$target getName] : "its leaf"}] \
  [expr {$leaf_arrival - [clock_arrival slow [get_pins {u_core_reset_sync.sync_rst_n$_DFF_PN0_/CLK}]]}]]

# REPAIR
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew > $report_dir/clock.skew.rpt
report_stage clock
puts [format "clock: slow corner setup WNS %.3f ns, TNS %.3f ns, fast corner hold WNS %.3f ns" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
puts "clock: [shift_hold]"
save_stage clock
