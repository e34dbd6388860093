source flow/itc_group/setup.tcl

read_verilog $build_dir/synth.v
link_design $level
read_constraints
set_wire_values

# DIE
# The core is 2247 sites by 456 rows (1078.56 x 1723.68 um), with a margin of seven sites
# and one row on each side. Four groups, their channels and the top's band then fill the
# outline fixed at RTL freeze.
initialize_floorplan -site CoreSite -die_area {0 0 1085.28 1731.24} -core_area {3.36 3.78 1081.92 1727.46}
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
align_tracks

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set row_height 3.78

# MACROS
# The stack stands at the west edge below a narrow strip. Facing pairs share a pin channel
# that holds their read-data flops. The accumulators face south, towards the slices.
set port_strip 18.90
set pin_channel 90.72
set back_gap 18.90
set stack {
  {*delay*0* R0 pin_channel}
  {*delay*1* MX back_gap}
  {*delay*2* R0 pin_channel}
  {*history* MX back_gap}
  {*accumulator* R0 0}
}

proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

set top_edge [expr {$core_top - $port_strip}]
set stack_right $core_left
set gaps [list [list hard $top_edge $core_top]]
foreach entry $stack {
  lassign $entry pattern orientation gap_name
  set inst [find_macro $block $pattern]
  set height [expr {[[$inst getMaster] getHeight] / double($micron)}]
  set width [expr {[[$inst getMaster] getWidth] / double($micron)}]
  set bottom [expr {$top_edge - $height}]
  place_macro -macro_name [$inst getName] -location [list $core_left $bottom] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set stack_right [expr {max($stack_right, $core_left + $width)}]
  if {$gap_name eq "0"} break
  set gap [set $gap_name]
  lappend gaps [list [expr {$gap_name eq "pin_channel" ? "soft" : "hard"}] [expr {$bottom - $gap}] $bottom]
  set top_edge [expr {$bottom - $gap}]
}

# KEEP-OUTS
# Rows stop 5 um short of every macro, clear of its pin shapes and of the macro grid's vias.
set macro_halo 5.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Global routing overflowed where the placer had filled the gaps of the stack. The strip above
# it and the gaps between macros that face away from each other take no cells. Pin channels
# take only the read-data flops, which placement moves there, because every other cell in a
# channel adds wires through its mouth.
foreach gap $gaps {
  lassign $gap kind bottom top
  set blockage [odb::dbBlockage_create $block [expr {round($core_left * $micron)}] [expr {round($bottom * $micron)}] \
    [expr {round(($stack_right + $macro_halo) * $micron)}] [expr {round($top * $micron)}]]
  if {$kind eq "soft"} {
    $blockage setSoft
  }
}

# The SRAMs' layout has wide Metal1 up to its edge, which its LEF shows only as an obstruction,
# and router wires 0.18 um beside it broke rule M1.e (0.22 um). Metal1 stays 1 um clear of
# every macro.
set metal1 [[$block getTech] findLayer Metal1]
set metal1_band [expr {round(1.0 * $micron)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $metal1_band}] [expr {[$box yMin] - $metal1_band}] \
    [expr {[$box xMax] + $metal1_band}] [expr {[$box yMax] + $metal1_band}]
}

# PINS
# North pins in a fixed order from west to east, alternating between Metal2 and Metal4.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
      lappend names $port
    }
  }
  return $names
}

proc track_ports {sample decision} {
  set names {}
  for {set track 0} {$track < 8} {incr track} {
    for {set bit 0} {$bit < 10} {incr bit} {
      lappend names "$sample\[[expr {10 * $track + $bit}]\]"
    }
    lappend names "$decision\[$track\]"
  }
  return $names
}

set north_ports [concat \
  {edge_west_in edge_west_out} \
  [track_ports eq_sample eq_decision] \
  [port_names {sym_valid sym_index[*] det_decision_valid}] \
  [port_names {cfg_error_source cfg_target[*] cfg_skew[*]}] \
  [port_names {clk rst_n}] \
  [port_names {upd_coef_valid upd_coef_pair[*] upd_coef_lag[*] upd_coef_enable[*] upd_coef_data[*]}] \
  [port_names {upd_acc_valid upd_acc_pair[*] upd_acc_lag[*] upd_acc_data[*] upd_status[*] upd_status_clear}] \
  [port_names {bist_mode bist_enable bist_clear bist_write bist_read bist_addr[*] bist_data bist_fail[*]}] \
  [port_names {scan_en scan_in[*] scan_out[*]}] \
  {edge_east_out edge_east_in}]

# The west edge pins keep the north-west corner. The others lie east of the stack, since the
# wires from pins over it turned east in the strip above it and overflowed there.
set die_top [expr {[[$block getDieArea] yMax] / double($micron)}]
set north_margin 12.0
set window_left [expr {$stack_right + 4 * $north_margin}]
set window_ports [lrange $north_ports 2 end]
set north_pitch [expr {($core_right - $north_margin - $window_left) / ([llength $window_ports] - 1)}]
set index 0
foreach port $north_ports {
  if {$index < 2} {
    set x [expr {$core_left + $north_margin + $index * 2.88}]
  } else {
    set x [expr {$window_left + ($index - 2) * $north_pitch}]
  }
  set x [expr {round($x / 0.48) * 0.48}]
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name $port -layer $layer -location [list $x $die_top] -force_to_die_boundary
  incr index
}

# South pins: each track's ten sample bits and its decision lie together in the middle of
# the track's slice, an eighth of the core wide.
set slice_width [expr {($core_right - $core_left) / 8}]
set south_pitch 6.72
for {set track 0} {$track < 8} {incr track} {
  set ports [lrange [track_ports det_sample det_decision] [expr {11 * $track}] [expr {11 * $track + 10}]]
  set center [expr {$core_left + ($track + 0.5) * $slice_width}]
  set index 0
  foreach port $ports {
    set x [expr {$center + ($index - 5) * $south_pitch}]
    set x [expr {round($x / 0.48) * 0.48}]
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
    incr index
  }
}

# SCAN FLOPS
# Swapped before the power grid, so that placement sees the scan flops' area.
swap_scan_flops $flop_master $scan_flop_master scan_en

report_design_area
save_stage floorplan
