source flow/itc_group/setup.tcl
read_stage pdn

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set placement_density 0.62

# FIRST PLACEMENT
# Synthesis buffers were chosen without places; placement and repair build them anew.
remove_buffers

# SPARE MODULES
# Fixed before global placement, so that the placer works around them. The rows beside the
# SRAMs are kept for their read-data cells: the halo and five rows.
place_spare_modules 180.0 180.0 23.9 {RM_IHPSG13_*} $report_dir/spares.txt

global_placement -density $placement_density

# SCAN CHAINS
# Stitched on the first placement, so that each chain follows its cells, and placed again
# with the chain wires in.
stitch_scan_chains $scan_flop_master $scan_chain_count sg13g2_buf_2
global_placement -timing_driven -skip_initial_place -density $placement_density

# READ-DATA FLOPS
# The SRAMs' read data comes late in the cycle, so every cell that a data output drives is
# moved to its pin, in the channel that the pin faces, and the cells behind it up to the flop
# one row further each. Timing-driven placement may have put buffers or inverter pairs in
# front of the flop.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row [expr {round(3.78 * $micron)}]
set macro_halo [expr {round(5.0 * $micron)}]
set moved 0

proc data_loads {cell} {
  set loads {}
  foreach output [$cell getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach next [[$output getNet] getITerms] {
      if {[$next isInputSignal]} {
        lappend loads $next
      }
    }
  }
  return $loads
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set below [expr {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]}]
    set step [expr {$below ? -$row : $row}]
    set y [expr {$below ? [$macro_box yMin] - $macro_halo - $row : [$macro_box yMax] + $macro_halo}]
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      set depth 0
      while {$cell ne "" && $depth < 4} {
        $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y + $depth * $step}]
        incr moved
        incr depth
        if {[[$cell getMaster] getName] eq $scan_flop_master} break
        set next ""
        foreach candidate [data_loads $cell] {
          set master [[[$candidate getInst] getMaster] getName]
          set flop_input [expr {[[$candidate getMTerm] getName] eq "D" && $master eq $scan_flop_master}]
          if {$flop_input || [string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]} {
            set next [$candidate getInst]
            break
          }
        }
        set cell $next
      }
    }
  }
}
puts "place: $moved cells moved to the SRAMs' data outputs"

# The soft blockages over the pin channels have kept other logic out of them. Legalization
# would push the moved cells out of the channels past them, so they go now.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement

# PORT BUFFERS
# Every switching port gets a buffer.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Repair may turn a port buffer into an inverter pair and remove that pair later, which left two
# cfg_target inputs on logic with no buffer in a trial layout. The nets between the ports and
# their buffers are therefore untouchable from here on.
proc port_nets {} {
  set nets {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] eq "clk"} continue
    lappend nets [get_nets [$net getName]]
  }
  return $nets
}
set_dont_touch [port_nets]

# REPAIR
# scan_en reaches every flop and clock gate: repair_design builds its tree under the fanout limit.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
detailed_placement
estimate_parasitics -placement

report_stage place
save_stage place
