# SCAN FLOP SWAP
# The router has no scan insertion, so each flop is rebuilt as a scan flop under its own name,
# with every net kept on its pin, and the scan enable joined at once. Spare flops are left alone.
proc swap_scan_flops {flop_master scan_master enable_port} {
  set block [ord::get_db_block]
  set scan [[ord::get_db] findMaster $scan_master]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flop_master || [string match spare_* [$inst getName]]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    set module [$inst getModule]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $scan $name]
    if {$module ne "NULL"} {
      $module addInst $new
    }
    foreach {pin net} $pins {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $enable_net
    incr count
  }
  puts "scan: $count flops swapped to $scan_master"
  return $count
}

# SCAN STITCH
# Spare flops stay off the chains. Flops are cut into equal vertical stripes, one a chain, and each stripe is walked in a
# snake from north to south. Chain c runs from scan_in[c] to scan_out[c], which a buffer drives.
proc stitch_scan_chains {scan_master chain_count buffer_master} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set total [llength $flops]
  set flops [lsort -integer -index 1 $flops]
  set band [expr {20 * [$block getDbUnitsPerMicron]}]

  set start 0
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set stripe [lrange $flops $start [expr {$end - 1}]]
    set start $end

    set ordered {}
    foreach item $stripe {
      lassign $item inst x y
      set row [expr {-$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $inst $row $key]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach item $ordered {
      set inst [lindex $item 0]
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]_q"]
        [$inst findITerm Q] connect $previous
      }
    }
    connect_scan_output $block $previous "scan_out\[$chain\]" $buffer_master $chain
    lappend lengths [llength $ordered]
  }
  puts "scan: $chain_count chains, lengths $lengths"
  return $lengths
}

# The RTL ties the scan outputs low, and synthesis may join them on one net with every other
# constant low, the SRAMs' tied pins among them. Each port moves to a net of its own, the old
# driver goes only if nothing else reads it, and a buffer from the last flop of the chain
# drives the port.
proc connect_scan_output {block last_net port buffer_master chain} {
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  $bterm disconnect
  set readers [llength [lsearch -all -inline -not [lmap iterm [$old_net getITerms] {$iterm isInputSignal}] 0]]
  if {[llength [$old_net getBTerms]] == 0 && $readers == 0} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        remove_unloaded [$iterm getInst]
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  } elseif {[$old_net getName] eq $port} {
    # A net left with the port's name would join the port again in the written netlist.
    $old_net rename "scan_out_constant$chain"
  }
  set port_net [odb::dbNet_create $block "scan_out_chain$chain"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer$chain"]
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm X] connect $port_net
}

proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} return
    lappend inputs $net
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    remove_unloaded $driver
  }
}
