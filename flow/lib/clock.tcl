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
