# SPARE MODULES
# A module is one row of abutted cells for metal-only ECOs. Every input is held by the
# module's own tie cells, at most eight pins a tie, and every output is left open. Each entry:
# cell name, master, and input pins with the tie net that holds them.
set spare_module {
  {tie_low0 sg13g2_tielo {}}
  {inv0 sg13g2_inv_2 {A low0}}
  {inv1 sg13g2_inv_2 {A low0}}
  {buf0 sg13g2_buf_4 {A low0}}
  {buf1 sg13g2_buf_4 {A low0}}
  {nand0 sg13g2_nand2_1 {A low0 B low0}}
  {nand1 sg13g2_nand2_1 {A low0 B low0}}
  {tie_low1 sg13g2_tielo {}}
  {nor0 sg13g2_nor2_1 {A low1 B low1}}
  {nor1 sg13g2_nor2_1 {A low1 B low1}}
  {aoi0 sg13g2_a21oi_1 {A1 low1 A2 low1 B1 low1}}
  {oai0 sg13g2_o21ai_1 {A1 low1 A2 low2 B1 low2}}
  {tie_low2 sg13g2_tielo {}}
  {mux0 sg13g2_mux2_1 {A0 low2 A1 low2 S low2}}
  {xor0 sg13g2_xor2_1 {A low2 B low2}}
  {tie_high sg13g2_tiehi {}}
  {flop0 sg13g2_sdfrbp_1 {D low2 SCD low3 SCE low3 CLK low3 RESET_B high}}
  {tie_low3 sg13g2_tielo {}}
  {flop1 sg13g2_sdfrbp_1 {D low3 SCD low3 SCE low3 CLK low3 RESET_B high}}
}
set spare_tie_pins {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

proc spare_module_width {} {
  set width 0
  foreach cell $::spare_module {
    incr width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
  }
  return $width
}

# Builds module NAME with its lower-left corner at X on ROW. Every cell and net is dont_touch
# and every cell fixed, so that repair, buffer removal and tie fanout repair leave it alone.
proc build_spare_module {name row x} {
  set block [ord::get_db_block]
  set y [[$row getBBox] yMin]
  set nets {}
  set insts {}
  foreach net_name {low0 low1 low2 low3 high} {
    set net [odb::dbNet_create $block ${name}_$net_name]
    dict set nets $net_name $net
  }
  foreach cell $::spare_module {
    lassign $cell cell_name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$cell_name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend insts $inst
    if {[dict exists $::spare_tie_pins $master_name]} {
      set net_name [expr {$master_name eq "sg13g2_tiehi" ? "high" : "low[string index $cell_name end]"}]
      [$inst findITerm [dict get $::spare_tie_pins $master_name]] connect [dict get $nets $net_name]
    }
    foreach {pin net_name} $pins {
      [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
    incr x [$master getWidth]
  }
  foreach object [concat $insts [dict values $nets]] {
    $object setDoNotTouch 1
  }
}

# Row pieces free of hard placement blockages and of the boxes in AVOID, as {row xmin xmax}
proc spare_row_pieces {block avoid} {
  set boxes $avoid
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set pieces {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set free [list [list [$row_box xMin] [$row_box xMax]]]
    foreach box $boxes {
      lassign $box box_left box_bottom box_right box_top
      if {$box_top <= [$row_box yMin] || $box_bottom >= [$row_box yMax]} continue
      set cut {}
      foreach span $free {
        lassign $span left right
        if {$box_right <= $left || $box_left >= $right} {
          lappend cut $span
          continue
        }
        if {$box_left > $left} { lappend cut [list $left $box_left] }
        if {$box_right < $right} { lappend cut [list $box_right $right] }
      }
      set free $cut
    }
    foreach span $free {
      lappend pieces [list $row {*}$span]
    }
  }
  return $pieces
}

# The site in PIECE nearest to X where a module of WIDTH fits, or {}
proc spare_site_in_piece {piece width x} {
  lassign $piece row left right
  if {$right - $left < $width} {
    return {}
  }
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set start [expr {min(max($x - $width / 2, $left), $right - $width)}]
  set start [expr {$origin + int(ceil(($start - $origin) / double($site))) * $site}]
  if {$start + $width > $right} {
    incr start -$site
  }
  if {$start < $left} {
    return {}
  }
  return $start
}

# The free site nearest to point X Y where a module of WIDTH fits, as {distance row x}, or {}
proc spare_nearest_site {pieces width x y} {
  set best {}
  foreach piece $pieces {
    set start [spare_site_in_piece $piece $width $x]
    if {$start eq ""} continue
    set row [lindex $piece 0]
    set box [$row getBBox]
    set distance [expr {abs($start + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $start]
    }
  }
  return $best
}

# Of the free sites within REACH of point X Y, the one whose module comes within REACH of the
# most points of UNCOVERED (each {x y}), as {count row x}, or {}
proc spare_best_site {pieces width x y reach uncovered} {
  set nearby [lmap point $uncovered {
    lassign $point px py
    expr {abs($px - $x) + abs($py - $y) <= 2 * $reach + $width ? $point : [continue]}
  }]
  set step [expr {$reach / 6}]
  set best {}
  foreach piece $pieces {
    set row [lindex $piece 0]
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dy > $reach} continue
    for {set offset [expr {-$reach - $width / 2}]} {$offset <= $reach + $width / 2} {incr offset $step} {
      set start [spare_site_in_piece $piece $width [expr {$x + $offset}]]
      if {$start eq ""} continue
      set module [list $start [$box yMin] [expr {$start + $width}] [$box yMax]]
      if {[spare_distance $x $y $module] > $reach} continue
      set count 0
      foreach point $nearby {
        if {[spare_distance {*}$point $module] <= $reach} {
          incr count
        }
      }
      if {$best eq "" || $count > [lindex $best 0]} {
        set best [list $count $row $start]
      }
    }
  }
  return $best
}

# Distance along x plus y from a point to a box
proc spare_distance {x y box} {
  lassign $box left bottom right top
  expr {max(0, $left - $x, $x - $right) + max(0, $bottom - $y, $y - $top)}
}

# PLACEMENT
# Modules go first on a grid of PITCH over the standard-cell rows, each at the free site
# nearest to a grid point that has rows beneath it. Points of the rows that are still farther
# than TARGET from every module then take a module each, farthest first. Rows within CLEARANCE
# of a macro of CLEARED_MASTERS take no module, since those rows hold the macro's read-data
# cells, and neither does a cell that is placed already.
proc place_spare_modules {pitch target clearance cleared_masters report} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set width [spare_module_width]
  set pitch_dbu [expr {round($pitch * $micron)}]
  set clearance_dbu [expr {round($clearance * $micron)}]

  set avoid {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      lappend avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    if {![llength [lmap pattern $cleared_masters {expr {[string match $pattern $master] ? 1 : [continue]}}]]} continue
    lappend avoid [list [expr {[$box xMin] - $clearance_dbu}] [expr {[$box yMin] - $clearance_dbu}] \
      [expr {[$box xMax] + $clearance_dbu}] [expr {[$box yMax] + $clearance_dbu}]]
  }
  set module_pieces [spare_row_pieces $block $avoid]

  # Points every 10 um along every free row stand for the cells that placement may put there.
  # A cell's centre lies within half a step of a point, so points are held to half a step less.
  set step [expr {10 * $micron}]
  set target_dbu [expr {round($target * $micron) - $step / 2}]
  set points {}
  foreach piece [spare_row_pieces $block {}] {
    lassign $piece row left right
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {$left + $step / 2}]} {$x < $right} {incr x $step} {
      lappend points [list $x $y]
    }
  }
  set nearest [lrepeat [llength $points] 1e12]

  set modules {}
  set grid_count 0
  set core [$block getCoreArea]
  for {set y [expr {[$core yMin] + $pitch_dbu / 2}]} {$y < [$core yMax]} {incr y $pitch_dbu} {
    for {set x [expr {[$core xMin] + $pitch_dbu / 2}]} {$x < [$core xMax]} {incr x $pitch_dbu} {
      set site [spare_nearest_site $module_pieces $width $x $y]
      if {$site eq "" || [lindex $site 0] > $pitch_dbu / 4} continue
      lappend modules [lrange $site 1 2]
      set module_pieces [spare_take $module_pieces {*}[lrange $site 1 2] $width]
      incr grid_count
    }
  }

  foreach module $modules {
    set nearest [spare_update $points $nearest [spare_box {*}$module $width]]
  }
  # Each added module takes the site that brings the most uncovered points within reach,
  # among those that reach the farthest one.
  while 1 {
    lassign [spare_worst $nearest] distance position
    if {$distance <= $target_dbu} break
    lassign [lindex $points $position] x y
    set uncovered [lmap point $points distance $nearest {expr {$distance > $target_dbu ? $point : [continue]}}]
    set site [spare_best_site $module_pieces $width $x $y $target_dbu $uncovered]
    if {$site eq ""} {
      error "spare: no free site for a module near ([expr {$x / double($micron)}], [expr {$y / double($micron)}]) um"
    }
    lappend modules [lrange $site 1 2]
    set module_pieces [spare_take $module_pieces {*}[lrange $site 1 2] $width]
    set nearest [spare_update $points $nearest [spare_box {*}[lrange $site 1 2] $width]]
  }

  set index 0
  foreach module $modules {
    build_spare_module [format "spare_%02d" $index] {*}$module
    incr index
  }
  global_connect

  set worst [lindex [spare_worst $nearest] 0]
  set file [open $report w]
  puts $file [format "modules %d (%d on the grid, %d added), %d cells" [llength $modules] $grid_count \
    [expr {[llength $modules] - $grid_count}] [expr {[llength $modules] * [llength $::spare_module]}]]
  puts $file [format "grid pitch %.1f um, target %.1f um, module %.2f um long" $pitch $target [expr {$width / double($micron)}]]
  puts $file [format "largest distance from a row point to a module %.1f um" [expr {$worst / double($micron)}]]
  foreach module $modules {
    lassign $module row x
    puts $file [format "module at (%.2f, %.2f) um" [expr {$x / double($micron)}] [expr {[[$row getBBox] yMin] / double($micron)}]]
  }
  close $file
  puts "spare: [llength $modules] modules, $grid_count on a grid of $pitch um, largest distance [format %.1f [expr {$worst / double($micron)}]] um"
  return [llength $modules]
}

proc spare_box {row x width} {
  set box [$row getBBox]
  list $x [$box yMin] [expr {$x + $width}] [$box yMax]
}

proc spare_update {points nearest box} {
  set updated {}
  foreach point $points distance $nearest {
    lappend updated [expr {min($distance, [spare_distance {*}$point $box])}]
  }
  return $updated
}

proc spare_worst {nearest} {
  set worst 0
  set position -1
  set index 0
  foreach distance $nearest {
    if {$distance > $worst} {
      set worst $distance
      set position $index
    }
    incr index
  }
  list $worst $position
}

# Removes a placed module, and one module's length on either side, from the free pieces.
proc spare_take {pieces row x width} {
  set kept {}
  foreach piece $pieces {
    lassign $piece piece_row left right
    if {$piece_row ne $row || $right <= $x - $width || $left >= $x + 2 * $width} {
      lappend kept $piece
      continue
    }
    if {$left < $x - $width} { lappend kept [list $row $left [expr {$x - $width}]] }
    if {$right > $x + 2 * $width} { lappend kept [list $row [expr {$x + 2 * $width}] $right] }
  }
  return $kept
}
