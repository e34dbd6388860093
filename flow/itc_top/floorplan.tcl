source flow/itc_top/setup.tcl

read_verilog $build_dir/synth.v
link_design $level
read_constraints
set_wire_values

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {dbu} { expr {$dbu / double($::micron)} }
proc dbu {value} { expr {round($value * $::micron)} }
proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }

# Instances of one master, in name order (u_group0 to u_group3, u_lane0 to u_lane3).
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

set memory_master RM_IHPSG13_1P_256x32_c2_bm_bist
set groups [instances_of $group_master]
set memories [instances_of $memory_master]
if {[llength $groups] != 4 || [llength $memories] != 4} {
  error "floorplan: found [llength $groups] groups and [llength $memories] context memories, not four of each"
}

# SIZES
set site_width 0.48
set row_height 3.78
set group_width [um [[$db findMaster $group_master] getWidth]]
set group_height [um [[$db findMaster $group_master] getHeight]]
set memory_width [um [[$db findMaster $memory_master] getWidth]]
set memory_height [um [[$db findMaster $memory_master] getHeight]]

# Groups stand 62 sites (29.76 um) apart, and 21 sites from the east and west edges.
set channel [expr {62 * $site_width}]
set side_margin [expr {21 * $site_width}]
set strip [expr {5 * $row_height}]
set die_width [expr {2 * $side_margin + 4 * $group_width + 3 * $channel}]

# The band's height follows the top's own cells: the synthesized area, the scan flops that
# replace every flop, and a fifth more for the clock tree and repair, at 60% in the band
# beside the four context memories and their halos. It never drops below a memory, its halos
# and ten rows of lane logic under the memory's pins. The groups are closed to the signal
# layers, so the band also carries every route along the die. A trial with a band of 170 um
# overflowed there, with 1,091 nets across the middle of the die against 678 tracks, so the
# band is at least 280 um high.
set memory_halo 5.0
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $flop_master} {
    incr flop_count
  }
}
set scan_growth [expr {$flop_count * ([um [[$db findMaster $scan_flop_master] getWidth]] - [um [[$db findMaster $flop_master] getWidth]]) * $row_height}]
set band_cells [expr {1.2 * ($cell_area + $scan_growth)}]
set band_utilization 0.60
set band_routing 280.0
set memory_footprint [expr {4 * ($memory_width + 2 * $memory_halo) * ($memory_height + 2 * $memory_halo)}]
set band [expr {($band_cells / $band_utilization + $memory_footprint) / $die_width}]
set band [expr {max($band, $memory_height + 2 * $memory_halo + 10 * $row_height, $band_routing)}]
set band [expr {ceil($band / $row_height) * $row_height}]
set die_height [expr {ceil(($strip + $group_height + $band) / $row_height) * $row_height}]
set band_bottom [expr {$strip + $group_height}]

# DIE
# Rows cover the whole die. The groups, memories and channels cut them below.
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
align_tracks

# GROUPS
# Side by side in the same orientation, south edges on the strip of port rows.
set index 0
foreach group $groups {
  set x [expr {$side_margin + $index * ($group_width + $channel)}]
  place_macro -macro_name [$group getName] -location [list $x $strip] -orientation R0 -exact
  $group setPlacementStatus FIRM
  incr index
}

# CONTEXT MEMORIES
# Each memory is flush with the north edge above its own group's macro stack, west of the
# group's north pins, with its pin edge facing south to the lane logic. The sample and
# decision buses then run straight down from the north ports to the group.
proc pin_west_edge {inst pattern} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lappend xs [[$iterm getBBox] xMin]
    }
  }
  if {![llength $xs]} {
    error "floorplan: no pin of [$inst getName] matches $pattern"
  }
  um [tcl::mathfunc::min {*}$xs]
}

set memory_clearance 20.0
foreach group $groups memory $memories {
  set group_left [um [lindex [$group getLocation] 0]]
  set x [expr {[pin_west_edge $group eq_*] - $memory_clearance - $memory_width}]
  set x [expr {max($x, $group_left)}]
  set x [snap $x $site_width]
  set y [expr {floor(($die_height - $memory_height) / 0.005) * 0.005}]
  place_macro -macro_name [$memory getName] -location [list $x $y] -orientation R0 -exact
  $memory setPlacementStatus FIRM
}

# KEEP-OUTS
cut_rows -halo_width_x $memory_halo -halo_width_y $memory_halo

# The channels and the east and west margins beside the groups stay free of cells, for the
# routes between the band and the south strip.
set edges [list 0.0]
foreach group $groups {
  set left [um [lindex [$group getLocation] 0]]
  lappend edges $left [expr {$left + $group_width}]
}
lappend edges $die_width
foreach {left right} $edges {
  odb::dbBlockage_create $block [dbu $left] [dbu $strip] [dbu $right] [dbu $band_bottom]
}

# REGIONS
# The register port's clock mux is held at the west end of the band, next to the west pins,
# and the core clock mux in the middle, under the clk and rst_n pins: from the west end the
# core tree spanned the whole die, with 3.8 to 5.0 ns of latency and 1.2 ns of skew. The
# patterns also name the register port and the reset synchronizers, but a flop leaves its
# region at the scan swap below, so these stay free. The lanes, the register file and the
# MBIST controller need no region, since their own wires draw them over their groups and to
# the middle of the band.
proc add_region {name box patterns} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  puts "floorplan: region $name holds $count instances"
}

set west_width 240.0
add_region west [list 0 $band_bottom $west_width $die_height] \
  {u_register_port.* u_register_clock_mux.* u_register_reset_*}

set middle [expr {$side_margin + 2 * $group_width + 1.5 * $channel}]
set root_width 120.0
add_region root [list [expr {$middle - $root_width / 2}] $band_bottom [expr {$middle + $root_width / 2}] $die_height] \
  {u_core_clock_mux.* u_core_reset_*}

# PINS
# Every sample and decision pin of the top lies straight above or below its pin on the
# group, on the same layer, so that the north and south buses run without a jog.
proc group_pin {group pin} {
  set iterm [$group findITerm $pin]
  if {$iterm eq "NULL"} {
    error "floorplan: [$group getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] $layer
}

proc place_over {port group pin y} {
  lassign [group_pin $group $pin] x layer
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

for {set bit 0} {$bit < 320} {incr bit} {
  set group [lindex $groups [expr {$bit / 80}]]
  set local [expr {$bit % 80}]
  place_over "eq_sample\[$bit\]" $group "eq_sample\[$local\]" $die_height
  place_over "det_sample\[$bit\]" $group "det_sample\[$local\]" 0
}
for {set track 0} {$track < 32} {incr track} {
  set group [lindex $groups [expr {$track / 8}]]
  set local [expr {$track % 8}]
  place_over "eq_decision\[$track\]" $group "eq_decision\[$local\]" $die_height
  place_over "det_decision\[$track\]" $group "det_decision\[$local\]" 0
}

# The clock, the core reset and the valids sit in the middle channel, next to the timebase
# and, in the south strip, to the two valid flops.
set index -1
foreach port {rst_n clk eq_valid} {
  set layer [expr {$index ? "Metal2" : "Metal4"}]
  place_pin -pin_name $port -layer $layer -location [list [snap [expr {$middle + 3.84 * $index}] $site_width] $die_height] -force_to_die_boundary
  incr index
}
set index -1
foreach port {det_sample_valid det_decision_valid} {
  place_pin -pin_name $port -layer Metal2 -location [list [snap [expr {$middle + 3.84 * $index}] $site_width] 0] -force_to_die_boundary
  incr index 2
}

# West pins from the top of the band downwards, alternating between Metal3 and Metal5, so
# that each layer has a pin every 1.68 um.
proc bus {name width} {
  set names {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set west_ports [concat {reg_clk reg_rst_n reg_req reg_write reg_ack} \
  [bus reg_addr 10] [bus reg_wdata 32] [bus reg_rdata 32] \
  {test_mode scan_clk scan_en}]
for {set chain 31} {$chain >= 0} {incr chain -1} {
  lappend west_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_pitch 0.84
set y [snap [expr {$die_height - ($band - [llength $west_ports] * $west_pitch) / 2}] 0.42]
set index 0
foreach port $west_ports {
  set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
  place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
  incr index
}

# SCAN FLOPS
# Swapped before the power grid, so that placement sees the scan flops' area.
swap_scan_flops $flop_master $scan_flop_master scan_en

# TIMEBASE
# The scan swap replaces every flop, and with it a flop's place in a region, so the regions
# above hold only the cells that are not flops. The timebase's flops are added to the root
# region after the swap, under eq_valid: left free, placement drew them 1.2 mm west, and the
# active registers' gate enable, which comes from eq_valid through them, missed by 0.13 ns at
# 5.88 ns.
set root_region [$block findRegion root]
set count 0
foreach inst [$block getInsts] {
  if {[string match u_timebase.* [$inst getName]]} {
    $root_region addInst $inst
    incr count
  }
}
puts "floorplan: region root takes $count timebase flops"

# FIGURES
set macro_area [expr {4 * $memory_width * $memory_height + 4 * $group_width * $group_height}]
set report [open $report_dir/floorplan.txt w]
puts $report [format "die %.2f x %.2f um (%.2f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "group %.2f x %.2f um, channel %.2f um, side margin %.2f um" $group_width $group_height $channel $side_margin]
puts $report [format "band %.2f um from y = %.2f, south strip %.2f um" $band $band_bottom $strip]
puts $report [format "top cells %.0f um2 synthesized, %.0f um2 with scan and a fifth for tree and repair" $cell_area $band_cells]
puts $report [format "band utilization %.1f%% (cells and memories over the band)" \
  [expr {100 * ($band_cells + 4 * $memory_width * $memory_height) / ($die_width * $band)}]]
puts $report [format "die covered %.1f%% (top cells, memories and group outlines over the die)" \
  [expr {100 * ($band_cells + $macro_area) / ($die_width * $die_height)}]]
close $report
puts [read [open $report_dir/floorplan.txt]]

report_design_area
save_stage floorplan
