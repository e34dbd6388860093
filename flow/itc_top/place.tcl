source flow/itc_top/setup.tcl
read_stage pdn
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# PORT BUFFERS
# The north and south buses are buffered at their pins. test_mode is held by case analysis,
# and ports that reach only group pins have no load that buffer_ports counts, so these get
# their buffers by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set index 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$port getName] in $clock_ports || $net eq "NULL"} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq [[ord::get_db] findMaster $port_buffer]} continue
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer$index -net_name port_buffered$index
  incr index
}
puts "place: $index input ports buffered by hand"

# SPARE MODULES
# Fixed before global placement, so that the placer works around them. The rows beside the
# context memories are kept for their read-data cells: the halo and five rows.
place_spare_modules 180.0 180.0 23.9 {RM_IHPSG13_*} $report_dir/spares.txt

# FIRST PLACEMENT
global_placement -density 0.62 -pad_left 1 -pad_right 1

# SCAN CHAINS
# The top's four chains follow one snake over the band, column by column from west to east,
# with the register port's flops at the west end, and are cut into equal parts. Each part is
# walked from east to west, so that every chain ends near the west pins. A lockup latch on
# the launching flop's clock sits wherever a chain passes from one clock tree to the other.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[string match {u_*_clock_mux*} [$source getName]]} {
      return [$source getName]
    }
    set gated [$source findITerm CLK]
    if {$gated eq "NULL"} break
    set net [$gated getNet]
  }
  error "place: no clock mux drives [$inst getName]"
}

set column_width [expr {20 * [$block getDbUnitsPerMicron]}]
set register_flops {}
set core_flops {}
set roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop_master || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set column [expr {$x / $column_width}]
  set key [expr {$column % 2 ? $y : -$y}]
  set item [list $inst $column $key]
  dict set roots $inst [clock_root $inst]
  if {[string match u_register_clock_mux* [dict get $roots $inst]]} {
    lappend register_flops $item
  } else {
    lappend core_flops $item
  }
}
proc snake {items} {
  set items [lsort -integer -index 2 $items]
  lmap item [lsort -integer -index 1 $items] {lindex $item 0}
}
set order [concat [snake $register_flops] [snake $core_flops]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_high 0]] scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_tie_high]
[$tie findITerm [lindex $tie_high 1]] connect $tie_net

set total [llength $order]
set start 0
set lengths {}
foreach chain $scan_chains {
  set end [expr {($chain - [lindex $scan_chains 0] + 1) * $total / [llength $scan_chains]}]
  set members [lreverse [lrange $order $start [expr {$end - 1}]]]
  set start $end

  # A chain never ends on the first stage of a synchronizer.
  if {[string match *first_stage* [[lindex $members end] getName]]} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }

  # Sign-off asks for a buffer behind every port.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $port_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_in_buffer$chain"]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_chain$chain"]
  [$buffer findITerm X] connect $previous
  set latches 0
  foreach inst $members next [lrange $members 1 end] {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]_q"]
      [$inst findITerm Q] connect $previous
    }
    if {$next ne "" && [dict get $roots $inst] ne [dict get $roots $next]} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup${chain}_$latches]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_net
      set previous [odb::dbNet_create $block "scan_lockup${chain}_${latches}_q"]
      [$latch findITerm Q] connect $previous
      incr latches
    }
  }
  connect_scan_output $block $previous "scan_out\[$chain\]" $port_buffer $chain
  lappend lengths [llength $members]
}
puts "scan: chains $scan_chains, lengths $lengths"
set report [open $report_dir/scan.txt w]
puts $report "chains $scan_chains"
puts $report "lengths $lengths"
close $report

# PLACEMENT
set_dont_touch [port_nets]
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1 -incremental
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
puts [format "place: slow corner setup WNS %.3f ns, TNS %.3f ns" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
save_stage place
