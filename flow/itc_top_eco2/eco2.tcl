source flow/itc_top_eco2/setup.tcl
set ::clock_tree_built 1
read_db $::env(BUILD)/itc_top/eco.odb
read_constraints
set_wire_values
add_shift_mode
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set table eco/itc_top_eco2_connections.txt

# STANDING LAYOUT
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}
set before [net_pins $block]
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# LOOKUPS
# Names with brackets are held escaped in the database.
proc find_object {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco2: no [string tolower $kind] $name"
}

proc plain {name} {
  string map {\\[ [ \\] ]} $name
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_tie_net {net} {
  expr {$net ne "NULL" && [regexp {^spare_\d+_(low\d|high)$} [$net getName]]}
}

# Spare cells and their tie nets are dont_touch, so that repair leaves them alone. A pin
# of a spare, or on a tie net, is freed for the move and held again after it.
proc move_pin {iterm target} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set held {}
  foreach object [list $inst $net $target] {
    if {$object eq "NULL" || ![$object isDoNotTouch]} continue
    if {![string match spare_* [$object getName]]} {
      error "eco2: [$object getName] is dont_touch"
    }
    $object setDoNotTouch 0
    lappend held $object
  }
  $iterm disconnect
  $iterm connect $target
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# A spare is free while every input is on its module's ties.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} {
      return 0
    }
  }
  expr {[lsearch -exact $::taken [$inst getName]] < 0}
}

# TABLE
set handle [open $table]
set rows {}
set line_number 0
foreach line [split [read $handle] \n] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend rows [list $line_number {*}[regexp -all -inline {\S+} $line]]
}
close $handle

# SPARES
# Each role takes the nearest free spare of its master to the mean of the places that it
# serves, in the order of the table.
set taken {}
set roles {}
set report [open $report_dir/eco2_connections.txt w]
puts $report "# ECO 2 connections as applied by the ECO stage on release 1.5's routed top"
foreach row $rows {
  lassign $row line_number kind role master
  if {$kind ne "spare"} continue
  set xs {}
  set ys {}
  foreach near [lrange $row 4 end] {
    set inst [expr {[dict exists $roles $near] ? [dict get $roles $near] : [find_object Inst $near]}]
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set target_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master || ![spare_is_free $inst]} continue
    lassign [center $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "eco2: table line $line_number: no free $master for $role"
  }
  lassign $best distance inst
  lappend taken [$inst getName]
  dict set roles $role $inst
  puts [format "eco2: %s is %s, %.1f um from its target" $role [$inst getName] [expr {$distance / 1000.0}]]
  puts $report [format "spare %-12s %-24s %.1f um from the mean of %s" $role [$inst getName] [expr {$distance / 1000.0}] [join [lrange $row 4 end]]]
}

# PINS
# A spare's output gets a new net on first use.
proc role_output {role pin} {
  set inst [dict get $::roles $role]
  set iterm [pin_of $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco2_$role]
    move_pin $iterm $net
  }
  return $net
}

proc endpoint {name} {
  if {[regexp {^(.+)/(\w+)$} $name -> owner pin]} {
    if {[dict exists $::roles $owner]} {
      return [list [dict get $::roles $owner] $pin]
    }
    return [list [find_object Inst $owner] $pin]
  }
  error "eco2: $name is not INSTANCE/PIN"
}

set moved 0
foreach row $rows {
  lassign $row line_number kind pin_name leaves joins
  if {$kind ne "pin"} continue
  lassign [endpoint $pin_name] inst pin
  set iterm [pin_of $inst $pin]
  set net [$iterm getNet]
  if {$leaves eq "tie"} {
    if {![is_tie_net $net]} {
      error "eco2: table line $line_number: $pin_name is not on a spare tie"
    }
  } elseif {$net eq "NULL" || [$net getName] ne [[find_object Net $leaves] getName]} {
    error "eco2: table line $line_number: $pin_name is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $leaves"
  }
  if {[regexp {^(.+)/(\w+)$} $joins -> owner output] && [dict exists $roles $owner]} {
    set target [role_output $owner $output]
  } else {
    set target [find_object Net $joins]
  }
  move_pin $iterm $target
  incr moved
  puts $report [format "pin   %-28s %-26s -> %-26s %s" [plain "[$inst getName]/$pin"] [plain [$net getName]] [plain [$target getName]] [join [lrange $row 5 end]]]
}

# TIES
# The pins go to as many spare tie-highs as their room needs. Among the free ties nearest to the
# pins, the set and the assignment with the least total distance are taken: the closest pairs
# first, then any swap of two pins that shortens the sum.
proc combinations {items size} {
  if {$size == 0} {
    return [list {}]
  }
  set result {}
  for {set index 0} {$index <= [llength $items] - $size} {incr index} {
    foreach rest [combinations [lrange $items [expr {$index + 1}] end] [expr {$size - 1}]] {
      lappend result [list [lindex $items $index] {*}$rest]
    }
  }
  return $result
}

proc assign_pins {distance pin_count ties room} {
  set load {}
  set assignment {}
  set open {}
  for {set pin 0} {$pin < $pin_count} {incr pin} {
    lappend open $pin
  }
  while {[llength $open] > 0} {
    set best ""
    foreach pin $open {
      foreach tie $ties {
        if {[dict exists $load $tie] && [dict get $load $tie] >= $room} continue
        set length [lindex $distance $pin $tie]
        if {$best eq "" || $length < [lindex $best 0]} {
          set best [list $length $pin $tie]
        }
      }
    }
    lassign $best length pin tie
    dict set assignment $pin $tie
    dict incr load $tie
    set open [lsearch -all -inline -not -exact $open $pin]
  }
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 0} {$first < $pin_count} {incr first} {
      for {set second [expr {$first + 1}]} {$second < $pin_count} {incr second} {
        set first_tie [dict get $assignment $first]
        set second_tie [dict get $assignment $second]
        if {$first_tie == $second_tie} continue
        set now [expr {[lindex $distance $first $first_tie] + [lindex $distance $second $second_tie]}]
        set swapped [expr {[lindex $distance $first $second_tie] + [lindex $distance $second $first_tie]}]
        if {$swapped < $now} {
          dict set assignment $first $second_tie
          dict set assignment $second $first_tie
          set improved 1
        }
      }
    }
  }
  set total 0
  dict for {pin tie} $assignment {
    incr total [lindex $distance $pin $tie]
  }
  list $total $assignment
}

foreach row $rows {
  lassign $row line_number kind pattern pin count room
  if {$kind ne "tie"} continue
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend pins [pin_of $inst $pin]
    }
  }
  if {[llength $pins] != $count || $count % $room != 0} {
    error "eco2: table line $line_number: $pattern has [llength $pins] $pin pins, not $count in ties of $room"
  }
  set needed [expr {$count / $room}]

  # Distances from every pin to every free tie
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match spare_*_tie_high [$inst getName]] && [lsearch -exact $taken [$inst getName]] < 0} {
      lappend ties $inst
    }
  }
  set distance {}
  foreach iterm $pins {
    lassign [center [$iterm getInst]] x y
    lappend distance [lmap tie $ties {
      lassign [center $tie] tie_x tie_y
      expr {abs($x - $tie_x) + abs($y - $tie_y)}
    }]
  }
  set nearest {}
  for {set tie 0} {$tie < [llength $ties]} {incr tie} {
    lappend nearest [list [tcl::mathfunc::min {*}[lmap row_distance $distance {lindex $row_distance $tie}]] $tie]
  }
  set candidates [lmap entry [lrange [lsort -integer -index 0 $nearest] 0 [expr {$needed + 2}]] {lindex $entry 1}]

  set best ""
  foreach subset [combinations $candidates $needed] {
    set result [assign_pins $distance [llength $pins] $subset $room]
    if {$best eq "" || [lindex $result 0] < [lindex $best 0]} {
      set best $result
    }
  }
  lassign $best total assignment
  puts [format "eco2: %d %s pins on %d tie-highs, %.1f um in all" $count $pin $needed [expr {$total / 1000.0}]]

  set load {}
  dict for {index tie_index} $assignment {
    set iterm [lindex $pins $index]
    set tie [lindex $ties $tie_index]
    set net [$iterm getNet]
    set target [[$tie findITerm L_HI] getNet]
    move_pin $iterm $target
    dict incr load [$tie getName]
    incr moved
    puts $report [format "tie   %-44s %-8s -> %-14s %6.1f um, %s" [plain "[[$iterm getInst] getName]/$pin"] [$net getName] [$target getName] \
      [expr {[lindex $distance $index $tie_index] / 1000.0}] [join [lrange $row 6 end]]]
  }
  dict for {name pins} $load {
    lappend taken $name
    set fanout [llength [[[[$block findInst $name] findITerm L_HI] getNet] getITerms]]
    puts "eco2: $name takes $pins pins and drives [expr {$fanout - 1}]"
    if {$pins != $room || $fanout - 1 > 8} {
      error "eco2: $name takes $pins pins and drives [expr {$fanout - 1}]"
    }
  }
}
close $report
puts "eco2: [llength $taken] spare cells used, $moved pins moved"
set handle [open $report_dir/eco2_spares_used.txt w]
puts $handle "# Spare cells that ECO 2 uses, written by the ECO stage"
foreach name [lsort $taken] {
  puts $handle "$name [[[$block findInst $name] getMaster] getName]"
}
close $handle

# UNCHANGED CELLS
set after [net_pins $block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco2: $name was added, moved or changed"
  }
}
if {[llength [$block getInsts]] != [dict size $placed_before]} {
  error "eco2: the cell count changed"
}

# TOUCHED NETS
# Only nets whose pins changed lose their wires. The route session routes them with the port and
# clock nets held, and their routes are spliced into this DEF.
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched $name
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco2: [llength $touched] nets to route anew: $touched"
set handle [open $report_dir/eco2.rerouted w]
puts $handle [join $touched \n]
close $handle
write_db $build_dir/eco2_edits.odb
write_def $build_dir/eco2_edits.def
