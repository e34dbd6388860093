# Floorplan and scan targets of a placed level, read from its DEF.
set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/$level/place.def"}]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef [expr {[file exists $platform/$macro.lef] ? "$platform/$macro.lef" : "$kit/sg13g2_sram/lef/$macro.lef"}]
}
# The top places the hardened group from its abstract.
if {$level eq "itc_top"} {
  read_lef $build/itc_group/itc_group.lef
}
read_def $def_file

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {name ok detail} {
  puts [format "%s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}


# TARGETS
# Utilization of cells and macros over the core, the scan chains, the pin layers and sides.
switch $level {
  itc_group {
    set utilization_range {0.40 0.72}
    set chain_count 7
    set first_chain 0
    set south_patterns {{^det_(sample|decision)[[]}}
    set west_patterns {}
    set pin_layers {Metal2 Metal4}
    set spare_modules 48
    set orientations {
      {*delay*0* R0}
      {*delay*1* MX}
      {*delay*2* R0}
      {*history* MX}
      {*accumulator* R0}
    }
  }
  itc_top {
    set utilization_range {0.40 0.72}
    set chain_count 4
    set first_chain 28
    set south_patterns {^det_}
    set west_patterns {^reg_ ^scan_ ^test_mode$}
    set pin_layers {Metal2 Metal3 Metal4 Metal5}
    set spare_modules 51
    set orientations {}
  }
  default {
    error "check_floorplan: no targets for $level"
  }
}
set macro_halo 5.0
set chain_tolerance 0.02
set top_signal_layer Metal5
set spare_reach 180.0
set spare_module_cells {
  tie_low0 sg13g2_tielo inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 buf0 sg13g2_buf_4 buf1 sg13g2_buf_4
  nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 tie_low1 sg13g2_tielo nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
  aoi0 sg13g2_a21oi_1 oai0 sg13g2_o21ai_1 tie_low2 sg13g2_tielo mux0 sg13g2_mux2_1 xor0 sg13g2_xor2_1
  tie_high sg13g2_tiehi flop0 sg13g2_sdfrbp_1 tie_low3 sg13g2_tielo flop1 sg13g2_sdfrbp_1
}
set tie_fanout 8

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set cell_area 0.0
set macro_area 0.0
set macros {}
# A hardened group counts with the cells and macros inside it, as its own check wrote them.
set group_content ""
if {$level eq "itc_top"} {
  set content_file $build/itc_group/reports/content_area.txt
  if {![file exists $content_file]} {
    puts "check_floorplan: $content_file is missing; run the group's check first"
    exit 1
  }
  set handle [open $content_file]
  set group_content [string trim [read $handle]]
  close $handle
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master getName] eq "itc_group"} {
    set area $group_content
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set flat [expr {($cell_area + $macro_area) / $core_area}]
file mkdir $build/$level/reports
set handle [open $build/$level/reports/content_area.txt w]
puts $handle [format "%.0f" [expr {$cell_area + $macro_area}]]
close $handle
set outline_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set outline_area [expr {$outline_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
set logic [expr {$cell_area / ($core_area - $outline_area)}]
lassign $utilization_range low high
result utilization [expr {$flat >= $low && $flat <= $high}] \
  [format "flat %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), logic area alone %.1f%% of the free core" \
    [expr {100 * $flat}] $cell_area $macro_area $core_area [expr {100 * $logic}]]

# MACROS
foreach entry $orientations {
  lassign $entry pattern orientation
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    result "orientation $pattern" 0 "[llength $found] macros match"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set actual [$inst getOrient]
  result "orientation $pattern" [expr {$actual eq $orientation}] "$actual, expected $orientation"
}

set halo [expr {round($macro_halo * $micron)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set other [$inst getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      incr intruders
    }
  }
}
result "macro keep-out" [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

set macro_overlaps 0
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      incr macro_overlaps
    }
  }
}
result "macro overlap" [expr {$macro_overlaps == 0}] "$macro_overlaps overlapping pairs"

# OUTLINE AND CHANNELS
# The top is a rectangle of about 2.2:1, and the plain channels between the groups are at most 30 um.
if {$level eq "itc_top"} {
  set die_box [$block getDieArea]
  set aspect [expr {double([$die_box dx]) / [$die_box dy]}]
  result "outline aspect" [expr {abs($aspect - 2.2) <= 0.11}] [format "%.2f:1, expected 2.2:1 within 5%%" $aspect]
  set placed {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "itc_group"} { lappend placed [list [[$inst getBBox] xMin] $inst] }
  }
  set groups [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
  set widest 0.0
  set previous ""
  foreach inst $groups {
    if {$previous ne ""} {
      set gap [expr {([[$inst getBBox] xMin] - [[$previous getBBox] xMax]) / $micron}]
      set widest [expr {max($widest, $gap)}]
    }
    set previous $inst
  }
  result "group channels" [expr {[llength $groups] == 4 && $widest <= 30.0}] \
    [format "%d groups, widest channel %.2f um (at most 30)" [llength $groups] $widest]
}

# PINS
set die [$block getDieArea]
set wrong_side {}
set wrong_layer {}
set placed_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong_side "$name:unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $pin_layers} { lappend wrong_layer "$name:$layer" }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$y >= [$die yMax] - 1000 ? "north" : $y <= [$die yMin] + 1000 ? "south" :
                  $x <= [$die xMin] + 1000 ? "west" : "east"}]
  set expected north
  foreach pattern $south_patterns { if {[regexp $pattern $name]} { set expected south } }
  foreach pattern $west_patterns { if {[regexp $pattern $name]} { set expected west } }
  if {$side ne $expected} { lappend wrong_side "$name:$side" }
  dict lappend placed_pins $side [list $name $layer [expr {$side in {north south} ? $x : -$y}]]
}
result "pin sides" [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] misplaced [lrange $wrong_side 0 5]"
result "pin layers" [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] off $pin_layers [lrange $wrong_layer 0 5]"

# PIN ORDER
# Where a table is given (PIN_ORDER_TABLE), every signal pin must be on the side, at the place in
# that side's order and on the layer that the table gives. Rows list a single pin or a bus range
# such as eq_sample[0:9], in order, and one layer or two that alternate from the first pin.
proc read_pin_order {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set rows {}
  set side ""
  set row {}
  set previous ""
  foreach line [concat $lines {""}] {
    set heading [expr {[regexp {^-+$} $line] && [string tolower $previous] in {north south west east}}]
    if {[llength $row] && ($heading || [regexp {^   \* -} $line] || $line eq "")} {
      if {[lindex $row 0] ne "order"} { lappend rows [concat [list $side] $row] }
      set row {}
    }
    if {$heading} {
      set side [string tolower $previous]
    } elseif {$side ne "" && [regexp {^   \* -(.*)$} $line -> cell]} {
      set row [list [string trim $cell]]
    } elseif {[llength $row] && [regexp {^     -(.*)$} $line -> cell]} {
      lappend row [string trim $cell]
    }
    set previous $line
  }

  set expected {}
  set problems {}
  foreach row $rows {
    lassign $row side order pins layers
    set pins [string map {`` ""} $pins]
    set names {}
    if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $pins -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$base\[$bit\]" }
    } else {
      set names [list $pins]
    }
    set layers [split [string map {" " ""} $layers] ,]
    set start [expr {[dict exists $expected $side] ? [llength [dict get $expected $side]] : 0}]
    if {![regexp {^([0-9]+)(?: to ([0-9]+))?$} $order -> low high]} { set low 0; set high "" }
    if {$high eq ""} { set high $low }
    if {$low != $start + 1 || $high - $low + 1 != [llength $names] || [llength $layers] ni {1 2}} {
      lappend problems "$side row \"$order\" $pins"
    }
    set index 0
    foreach name $names {
      dict lappend expected $side [list $name [lindex $layers [expr {$index % [llength $layers]}]]]
      incr index
    }
  }
  return [list $expected $problems]
}

if {[info exists ::env(PIN_ORDER_TABLE)]} {
  set table $::env(PIN_ORDER_TABLE)
  if {![file exists $table]} {
    result "pin order" 0 "no table $table"
  } else {
    lassign [read_pin_order $table] expected problems
    set listed {}
    dict for {side members} $expected {
      set index 0
      foreach member $members {
        lassign $member name layer
        dict set listed $name [list $side [incr index] $layer]
      }
    }
    set off {}
    set found {}
    dict for {side members} $placed_pins {
      set index 0
      foreach member [lsort -real -index 2 $members] {
        lassign $member name layer
        set place [list $side [incr index] $layer]
        dict set found $name 1
        if {![dict exists $listed $name]} {
          lappend off "$name $place (not in the table)"
        } elseif {[dict get $listed $name] ne $place} {
          lappend off "$name $place (table [dict get $listed $name])"
        }
      }
    }
    foreach name [dict keys $listed] {
      if {![dict exists $found $name]} { lappend off "$name (not placed)" }
    }
    result "pin order table" [expr {[llength $problems] == 0 && [dict size $listed] > 0}] \
      "[dict size $listed] pins in $table[expr {[llength $problems] ? ", rows that do not add up: [lrange $problems 0 3]" : ""}]"
    result "pin order" [expr {[llength $off] == 0}] \
      [expr {[llength $off] ? "[llength $off] pins off the table: [join [lrange $off 0 3] {, }]" : "every pin as the table gives it"}]
  }
} else {
  puts "check pin order: not run, as no table was given (PIN_ORDER_TABLE)"
}

# ROUTING LAYERS
set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
set high_wires 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_wires }
  }
}
result "routing layers" [expr {$high_wires == 0}] "$high_wires signal wire shapes above $top_signal_layer"

# SPARE MODULES
# Modules are found by their cells' names, spare_NN_CELL, and each must hold the full set.
set modules {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_(.+)$} [$inst getName] -> module cell]} continue
  dict lappend modules $module [list $cell $inst]
}
set complete 0
set incomplete {}
set module_boxes {}
dict for {module cells} $modules {
  set found [dict create {*}[concat {*}[lmap item $cells {list [lindex $item 0] [[[lindex $item 1] getMaster] getName]}]]]
  if {[lsort -stride 2 $found] eq [lsort -stride 2 $spare_module_cells]} {
    incr complete
  } else {
    lappend incomplete $module
  }
  set boxes [lmap item $cells {[lindex $item 1] getBBox}]
  lappend module_boxes [list $module \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# USED SPARES
# An ECO names the spares that it uses in a list (SPARES_USED, lines "INSTANCE MASTER"). A listed
# spare may leave its ties and drive nets, and still counts in its module.
source scripts/spare_use.tcl
set in_use {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_} [$inst getName]]} continue
  set moved [spare_inputs_moved $inst]
  set driven [spare_loads $inst]
  if {[llength $moved] || [llength $driven]} {
    dict set in_use [$inst getName] [list $moved $driven]
  }
}
set use_checked [info exists ::env(SPARES_USED)]
set listed {}
set list_problems {}
if {$use_checked} {
  set used_file $::env(SPARES_USED)
  if {$used_file eq "" || ![file readable $used_file]} {
    lappend list_problems "no list \"$used_file\""
  } else {
    set handle [open $used_file]
    set line_number 0
    foreach line [split [read $handle] \n] {
      incr line_number
      set fields [regexp -all -inline {\S+} $line]
      if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} continue
      if {[llength $fields] != 2} {
        lappend list_problems "line $line_number is not INSTANCE MASTER"
      } elseif {[dict exists $listed [lindex $fields 0]]} {
        lappend list_problems "[lindex $fields 0] listed twice"
      } else {
        dict set listed {*}$fields
      }
    }
    close $handle
  }
}
set used_note [expr {$use_checked ? ", [dict size $in_use] cells in use" : ""}]

result "spare modules" [expr {$complete == $spare_modules && [llength $incomplete] == 0}] \
  "$complete complete modules of [dict size $spare_module_cells] cells, $spare_modules expected$used_note[expr {[llength $incomplete] ? ", incomplete: [lrange $incomplete 0 5]" : ""}]"

# Distance along x plus y from the centre of every other placed cell to the nearest module
proc box_distance {x y box} {
  lassign $box left bottom right top
  expr {max(0, $left - $x, $x - $right) + max(0, $bottom - $y, $y - $top)}
}
set farthest 0
set farthest_cell none
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || ![$inst isPlaced]} continue
  if {[string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 1e12
  foreach module $module_boxes {
    set nearest [expr {min($nearest, [box_distance $x $y [lrange $module 1 4]])}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
result "spare distance" [expr {[llength $module_boxes] > 0 && $farthest <= $spare_reach * $micron}] \
  [format "largest distance from a placed cell to a module %.1f um (%s), at most %.0f um" \
    [expr {$farthest / $micron}] $farthest_cell $spare_reach]

# Forbidden areas: a macro's keep-out, a hard placement blockage, a gap between macros that
# no macro's pins face, the strip above the group's stack and the channels between groups.
proc signal_pin_edges {inst} {
  set edges {}
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < 1000} { dict set edges south 1 }
    if {[$box yMax] - [$pin yMax] < 1000} { dict set edges north 1 }
  }
  return $edges
}
set forbidden {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend forbidden [list "keep-out of [$macro getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend forbidden [list "placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach lower $macros {
  foreach upper $macros {
    set a [$lower getBBox]
    set b [$upper getBBox]
    if {$lower eq $upper || [$b yMin] < [$a yMax] || [$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin]} continue
    set gap [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
    set between 0
    foreach other $macros {
      set c [$other getBBox]
      if {$other ni [list $lower $upper] && [$c yMin] >= [$a yMax] && [$c yMax] <= [$b yMin] && [$c xMax] > [lindex $gap 0] && [$c xMin] < [lindex $gap 2]} {
        set between 1
      }
    }
    if {$between || [dict exists [signal_pin_edges $lower] north] || [dict exists [signal_pin_edges $upper] south]} continue
    lappend forbidden [list "gap between [$lower getName] and [$upper getName]" {*}$gap]
  }
}
if {$level eq "itc_group"} {
  set stack_top [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] yMax}]]
  set stack_right [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] xMax}]]
  lappend forbidden [list "strip above the stack" [$core xMin] $stack_top [expr {$stack_right + $halo}] [$core yMax]]
}
if {$level eq "itc_top"} {
  set previous ""
  foreach inst $groups {
    if {$previous ne ""} {
      set a [$previous getBBox]
      set b [$inst getBBox]
      lappend forbidden [list "channel west of [$inst getName]" [$a xMax] [$b yMin] [$b xMin] [$b yMax]]
    }
    set previous $inst
  }
}
set misplaced {}
foreach module $module_boxes {
  lassign $module name left bottom right top
  foreach area $forbidden {
    lassign $area what area_left area_bottom area_right area_top
    if {$right > $area_left && $left < $area_right && $top > $area_bottom && $bottom < $area_top} {
      lappend misplaced "$name in $what"
    }
  }
}
result "spare areas" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] modules in a forbidden area of [llength $forbidden][expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 3] {, }]" : ""}]"

# Every spare input is held by a spare tie cell, and no tie cell drives more than its fanout.
# An input of a listed spare need only be on a net.
set untied {}
set spare_inputs 0
set listed_inputs 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set is_listed [dict exists $listed [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr spare_inputs
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match spare_* [[$driver getInst] getName]] || \
        [[[$driver getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
      if {$is_listed && $net ne "NULL"} {
        incr listed_inputs
        continue
      }
      lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result "spare inputs" [expr {[llength $untied] == 0 && $spare_inputs > 0}] \
  "[llength $untied] of $spare_inputs spare inputs off a spare tie cell[expr {$use_checked ? " ($listed_inputs more of listed spares on signal nets)" : ""}] [lrange $untied 0 3]"
set overloaded {}
set ties 0
set listed_tie_loads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
  incr ties
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [llength [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
    if {$loads > $tie_fanout} {
      lappend overloaded "[$inst getName]:$loads"
    }
    if {[dict exists $listed [$inst getName]]} {
      set listed_tie_loads [expr {max($listed_tie_loads, $loads)}]
    }
  }
}
result "tie fanout" [expr {[llength $overloaded] == 0}] \
  "[llength $overloaded] of $ties tie cells drive more than $tie_fanout pins[expr {$use_checked ? " (listed tie cells at most $listed_tie_loads)" : ""}] [lrange $overloaded 0 3]"

# SCAN CHAINS
# Each chain is traced from its scan_in port through the SCD pins to its scan_out port.
set plain_flops 0
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    if {[string match sg13g2_sdf* $master]} { incr spare_flops }
    continue
  }
  if {[string match sg13g2_dfrbp* $master]} { incr plain_flops }
  if {[string match sg13g2_sdf* $master]} { incr scan_flops }
}
result "scan flops" [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain flops, $spare_flops spare flops"

# The next scan flop or scan_out port behind a net, through the buffers, inverters and delay cells that
# repair put in, and through lockup latches. A functional path never reaches an SCD pin through buffers alone.
proc scan_successor {start} {
  set queue [list $start]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate|dll|dlh)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return {}
}

set lengths {}
set ends_ok 1
set chained_spares {}
for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set end ""
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set net [$port getNet]
    while {1} {
      lassign [scan_successor $net] kind item
      if {$kind ne "flop"} {
        set end $item
        break
      }
      incr length
      if {[string match spare_* [$item getName]]} {
        lappend chained_spares [$item getName]
      }
      set net [[$item findITerm Q] getNet]
      if {$net eq "NULL" || $length > 100000} break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    set ends_ok 0
    puts "chain $chain ends at \"$end\""
  }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
result "scan chain count" [expr {[llength $lengths] == $chain_count && $ends_ok}] "$chain_count chains from scan_in to scan_out: [expr {$ends_ok ? "all reach their port" : "some end early"}]"
result "scan chain lengths" [expr {$spread <= $chain_tolerance && $shortest > 0}] \
  [format "lengths %s, spread %.2f%%" $lengths [expr {100 * $spread}]]
result "scan chain cover" [expr {[tcl::mathop::+ {*}$lengths] - [llength $chained_spares] == $scan_flops}] \
  "[expr {[tcl::mathop::+ {*}$lengths] - [llength $chained_spares]}] of $scan_flops scan flops on a chain"
set spare_q {}
foreach inst [$block getInsts] {
  if {[dict exists $listed [$inst getName]]} continue
  if {[string match spare_* [$inst getName]] && [$inst findITerm Q] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
    lappend spare_q [$inst getName]
  }
}
result "spare flops off chains" [expr {[llength $chained_spares] == 0 && [llength $spare_q] == 0}] \
  "[llength $chained_spares] of $spare_flops spare flops on a chain [lrange $chained_spares 0 3], [llength $spare_q] with Q connected[expr {$use_checked ? " outside the list" : ""}]"

# SPARE USE
# Every spare in use must be listed, and every listed cell must be a spare in use and off the chains.
if {$use_checked} {
  set problems $list_problems
  set spare_count 0
  foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_} [$inst getName]]} { incr spare_count }
  }
  dict for {name use} $in_use {
    if {[dict exists $listed $name]} continue
    lassign $use moved driven
    set what {}
    if {[llength $moved]} { lappend what "inputs $moved moved" }
    if {[llength $driven]} { lappend what "drives [join [lmap entry $driven {lindex $entry 0}] {, }]" }
    lappend problems "$name not listed ([join $what {, }])"
  }
  set tie_count 0
  dict for {name master} $listed {
    set inst [$block findInst $name]
    set cell ""
    regexp {^spare_[0-9]+_(.+)$} $name -> cell
    if {$inst eq "NULL" || ![dict exists $spare_module_cells $cell]} {
      lappend problems "$name not a spare"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is [[$inst getMaster] getName], listed as $master"
    }
    if {![dict exists $in_use $name]} {
      lappend problems "$name listed but unused"
    }
    if {$name in $chained_spares} {
      lappend problems "$name on a chain"
    }
    if {[[$inst getMaster] getName] in $spare_tie_masters} { incr tie_count }
  }
  result "spare use" [expr {[llength $problems] == 0}] [expr {[llength $problems] ?
    "[llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}] with $used_file: [join [lrange $problems 0 7] {; }]" :
    "[dict size $in_use] of $spare_count spare cells in use ([expr {[dict size $in_use] - $tie_count}] logic, $tie_count tie cells), each listed in $used_file"}]
} else {
  puts "check spare use: not run, as no list of used spares was given (SPARES_USED)"
}

if {$failures} {
  puts "check_floorplan: $failures targets missed on $def_file"
  exit 1
}
puts "check_floorplan: all targets met on $def_file"
