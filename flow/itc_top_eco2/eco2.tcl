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
  puts $report [format "spare %-12s %-24s %.1f um from the mean of %s" $role [$inst getName] [expr {$distance / 1000.0}] [lrange $row 4 end]]
}

# PINS
# A spare's output gets a new net on first use.
proc role_output {role pin} {
  set inst [dict get $::roles $role]
  set iterm [pin_of $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco2_$role]
    $iterm connect $net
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
  $iterm disconnect
  $iterm connect $target
  incr moved
  puts $report [format "pin   %-28s %-26s -> %-26s %s" "[$inst getName]/$pin" [$net getName] [$target getName] [lrange $row 5 end]]
}

# TIES
# Pins go to the nearest tie-high with room, the closest pair first.
foreach row $rows {
  lassign $row line_number kind pattern pin count room
  if {$kind ne "tie"} continue
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend pins [pin_of $inst $pin]
    }
  }
  if {[llength $pins] != $count} {
    error "eco2: table line $line_number: $pattern has [llength $pins] $pin pins, not $count"
  }
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match spare_*_tie_high [$inst getName]] && [lsearch -exact $taken [$inst getName]] < 0} {
      lappend ties $inst
    }
  }
  set load {}
  while {[llength $pins] > 0} {
    set best ""
    foreach iterm $pins {
      lassign [center [$iterm getInst]] x y
      foreach tie $ties {
        if {[dict exists $load [$tie getName]] && [dict get $load [$tie getName]] >= $room} continue
        lassign [center $tie] tie_x tie_y
        set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $iterm $tie]
        }
      }
    }
    if {$best eq ""} {
      error "eco2: table line $line_number: no tie-high with room"
    }
    lassign $best distance iterm tie
    set net [$iterm getNet]
    set target [[$tie findITerm L_HI] getNet]
    $iterm disconnect
    $iterm connect $target
    dict incr load [$tie getName]
    set pins [lsearch -all -inline -not -exact $pins $iterm]
    incr moved
    puts $report [format "tie   %-28s %-26s -> %-26s %.1f um, %s" "[[$iterm getInst] getName]/$pin" [$net getName] [$target getName] \
      [expr {$distance / 1000.0}] [lrange $row 6 end]]
  }
  dict for {name pins} $load {
    lappend taken $name
    set fanout [llength [[[[$block findInst $name] findITerm L_HI] getNet] getITerms]]
    puts "eco2: $name takes $pins pins and drives [expr {$fanout - 1}]"
    if {$fanout - 1 > 8} {
      error "eco2: $name drives [expr {$fanout - 1}] pins"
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

# ROUTING
# Only nets whose pins changed lose their wires, and they are routed again on Metal1 to Metal5.
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched $name
  }
}
write_db $build_dir/eco2_edits.odb
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco2: [llength $touched] nets routed anew: $touched"
set handle [open $report_dir/eco2.rerouted w]
puts $handle [join $touched \n]
close $handle
global_route -end_incremental
detailed_route -output_drc $report_dir/eco2.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
set violations [check_antennas -report_file $report_dir/eco2.antenna.rpt]
puts "eco2: antenna check, $violations violations"

save_stage eco2
write_verilog $build_dir/eco2.v

# The router's extraction is only a guide here: sign-off's extraction judges this stage.
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
report_stage eco2
puts [format "eco2: slow corner setup WNS %.3f ns, fast corner hold WNS %.3f ns, %s" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast] [shift_hold]]
