# CLOCK ARRIVALS
# Midway between early and late, at one scene
proc clock_arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\((?:clk|scan_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2}
}

# CLOCK PADDING
# pad_clock LOAD_PIN TARGET MEASURE PREFIX CELLS UPDATE: cells in front of a clock pin, each the
# slowest of CELLS that leaves MEASURE, a script that returns an arrival, no later than TARGET.
# UPDATE runs after each change, to bring the parasitics up to date.
proc pad_clock {load_pin target measure prefix cells update} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set tolerance 0.04
  set added 0
  lassign [split [get_full_name $load_pin] /] load_name load_term
  set load [[$block findInst $load_name] findITerm $load_term]
  set box [$load getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  set gap [expr {$target - [uplevel #0 $measure]}]
  while {$gap > $tolerance && $added < 24} {
    set taken 0
    foreach cell $cells {
      insert_buffer -buffer_cell $cell -load_pins $load_pin -location $location \
        -buffer_name ${prefix}_delay$added -net_name ${prefix}_delayed$added
      uplevel #0 $update
      set inserted [[[$load getNet] getFirstOutput] getInst]
      set next [expr {$target - [uplevel #0 $measure]}]
      if {$next >= -$tolerance} {
        puts [format "clock: %s %s before %s, %.3f ns short of %.3f" $cell [$inserted getName] [get_full_name $load_pin] $next $target]
        set gap $next
        set taken 1
        incr added
        break
      }
      remove_clock_cell $inserted
      uplevel #0 $update
    }
    if {!$taken} break
  }
  return $added
}

# The inserted cell comes out again, and its loads go back to its input net.
proc remove_clock_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# MACRO CLOCK BRANCHES
# A macro's read data comes late in the cycle at the slow corner, so its clock pins leave the
# clock net before the tree is built and hang on an earlier point of the tree after it. This
# returns {inst pins} for each macro whose pins were on NET.
proc detach_macro_clocks {net} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $net} {
        lappend pins [[$iterm getMTerm] getName]
        $iterm disconnect
      }
    }
    if {[llength $pins]} {
      lappend found [list $inst $pins]
    }
  }
  return $found
}

# Tree nets below ROOT of the clock's own polarity, each with its driver; the builder mixes
# buffers and inverters.
proc tree_nets {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master]} {
        set output X
        set next_inverted $inverted
      } elseif {[string match sg13g2_inv* $master]} {
        set output Y
        set next_inverted [expr {!$inverted}]
      } else {
        continue
      }
      set next [[$inst findITerm $output] getNet]
      if {$next eq "NULL" || [string match sram_clock* [$next getName]]} continue
      if {!$next_inverted} {
        lappend found [list $next $inst]
      }
      lappend queue [list $next $next_inverted]
    }
  }
  return $found
}

# Mean of the latest rising arrivals at PINS
proc mean_pin_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e10} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

proc net_arrival {net} {
  set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
  return [get_property $driver arrival_max_rise]
}

proc feed_length {net x y} {
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  return [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc connect_branch {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  estimate_parasitics -placement
}

proc branch_arrival {branch} {
  set latest 0.0
  foreach pin [get_pins -of_objects [get_nets $branch] -filter "direction == input"] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# attach_macro_clocks MACROS ROOT LEADS REFERENCE REPORT: each macro of MACROS ({inst pins}) gets
# a buffer beside its clock pins, fed from the tree net below ROOT within 600 um whose arrival
# brings the pins nearest REFERENCE (an arrival) less the lead of the first pattern of LEADS
# ({pattern lead ...}) that matches the macro's name. The branch's delay is taken as 0.15 ns
# and 0.2 ps a micron of the feed, then corrected by what was measured, and the best of eight
# rounds stays. Arrivals are the slow corner's. Returns {buffer branch_net} for each.
proc attach_macro_clocks {macros root leads reference report} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set reach 600.0
  set tree [tree_nets $root]
  set branches {}
  set index 0
  foreach entry $macros {
    lassign $entry inst pins
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      set box [[$inst findITerm $pin] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin_x [expr {$sum_x / [llength $pins]}]
    set pin_y [expr {$sum_y / [llength $pins]}]

    set nearby {}
    foreach item $tree {
      lassign $item net driver
      lassign [$driver getLocation] x y
      if {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron) <= $reach} {
        lappend nearby $net
      }
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "sram_clock_buffer$index"]
    set branch_net [odb::dbNet_create $block "sram_clock$index"]
    $branch_net setSigType CLOCK
    [$buffer findITerm X] connect $branch_net
    foreach pin $pins {
      [$inst findITerm $pin] connect $branch_net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts "sram clock: [$inst getName] has [llength $nearby] tree nets within reach"
    set lead ""
    foreach {pattern value} $leads {
      if {$lead eq "" && [string match $pattern [$inst getName]]} {
        set lead $value
      }
    }
    if {$lead eq ""} {
      error "attach_macro_clocks: no lead for [$inst getName]"
    }
    lappend branches [list $buffer $branch_net $nearby $lead]
    incr index
  }
  detailed_placement

  set handle [open $report w]
  foreach branch $branches {
    lassign $branch buffer branch_net nearby lead
    set target [expr {$reference - $lead}]
    lassign [$buffer getLocation] buffer_x buffer_y
    set base 0.15
    set tried {}
    set kept {}
    set kept_error 1e9
    for {set round 0} {$round < 8} {incr round} {
      set best {}
      set best_error 1e9
      foreach net $nearby {
        if {$net in $tried || [llength [$net getITerms]] > 8} continue
        set error [expr {abs([net_arrival $net] + $base + 0.0002 * [feed_length $net $buffer_x $buffer_y] - $target)}]
        if {$error < $best_error} {
          set best_error $error
          set best $net
        }
      }
      if {$best eq {}} break
      connect_branch $buffer $best
      lappend tried $best
      set source [net_arrival $best]
      set arrival [branch_arrival [$branch_net getName]]
      set base [expr {$arrival - $source - 0.0002 * [feed_length $best $buffer_x $buffer_y]}]
      puts $handle [format "%s round %d: from %s at %.3f, pins at %.3f, target %.3f" \
        [$branch_net getName] $round [$best getName] $source $arrival $target]
      # Late counts double, since it costs the read paths.
      set miss [expr {$arrival > $target ? 2 * ($arrival - $target) : $target - $arrival}]
      if {$miss < $kept_error} {
        set kept_error $miss
        set kept $best
      }
      if {$kept_error <= 0.05} break
    }
    if {$kept eq {}} {
      error "attach_macro_clocks: no tree net within reach of [$branch_net getName]"
    }
    connect_branch $buffer $kept
  }
  close $handle
  return [lmap branch $branches {lrange $branch 0 1}]
}
