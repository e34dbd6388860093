# Routed layout of a level against its constraints, its stage reports and the pending list.
set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "route"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$build/$level/reports"}]
set stage_log [expr {[info exists ::env(CHECK_LOG)] ? $::env(CHECK_LOG) : "$build/$level/logs/$stage.log"}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "tb/pending"}]

source flow/$level/setup.tcl
read_stage $stage

set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
  puts [format "%s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc read_lines {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  return $lines
}

# PENDING ROWS
# A row's key is LEVEL:CHECK or LEVEL:CHECK:ITEM, with * allowed in LEVEL and ITEM.
set pending {}
if {[file exists $pending_file]} {
  foreach line [read_lines $pending_file] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match #* $key]} {
      lappend pending $key
    }
  }
}
# Our own rows for a level's flow figures have no colon: LEVEL_flow_CHECK, as itc_top_flow_slack.
proc is_pending {check} {
  if {"$::level\_flow_$check" in $::pending} {
    return 1
  }
  foreach key $::pending {
    lassign [split $key :] name row_check
    if {[string match $name $::level] && $row_check eq $check} {
      return 1
    }
  }
  return 0
}

# CONSTRAINTS
# Every object that the SDC names must exist: the stage log holds read_sdc's warnings.
set unmatched {}
foreach line [read_lines $stage_log] {
  if {[regexp {^\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)} $line]} {
    lappend unmatched $line
  }
}
result constraints [expr {![llength $unmatched]}] "[llength $unmatched] unmatched in $stage_log"
foreach line [lrange $unmatched 0 9] { puts "  $line" }

set unconstrained_report $build/$level/reports/$stage.unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $unconstrained_report
set unconstrained 0
foreach line [read_lines $unconstrained_report] {
  if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $line -> count]} {
    set unconstrained $count
  }
}
result unconstrained_endpoints [expr {$unconstrained == 0}] "$unconstrained, listed in $unconstrained_report"

# MACROS
# Placed and fixed, inside the die, on the manufacturing grid, and clear of each other.
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
      || $x % $grid || $y % $grid} {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "[$inst getName]/[$other getName]"
    }
  }
  lappend macros $inst
}
result macros [expr {![llength $illegal]}] "[llength $macros] macros, illegal: [lrange $illegal 0 9]"

# SUPPLIES AND ROUTES
set unconnected {}
set unrouted {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
result supplies [expr {![llength $unconnected]}] "[llength $unconnected] unconnected supply pins [lrange $unconnected 0 4]"
result routes [expr {![llength $unrouted]}] "[llength $unrouted] unrouted nets [lrange $unrouted 0 4]"

# ROUTER VIOLATIONS
set drc_report $reports/$stage.drc.rpt
set violations 0
foreach line [read_lines $drc_report] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
set covered [is_pending routing]
result router_drc [expr {$violations == 0 || $covered}] \
  "$violations in $drc_report[expr {$violations && $covered ? ", pending" : ""}]"

# SLACK
# The stage summary holds each corner's setup and hold WNS.
set worst {}
foreach line [read_lines $reports/$stage.summary] {
  if {[regexp {^(\S+) (setup|hold)_wns (\S+)} $line -> corner kind wns] && $wns < 0} {
    lappend worst "$corner $kind $wns"
  }
}
set covered [is_pending slack]
result slack [expr {![llength $worst] || $covered}] \
  "negative: [expr {[llength $worst] ? [join $worst ", "] : "none"}][expr {[llength $worst] && $covered ? " (pending)" : ""}]"

if {$failures} {
  puts "check_route: $failures checks failed"
  exit 1
}
puts "check_route: $level $stage passes"
