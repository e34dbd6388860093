lassign $argv budgets out
set periods [lrange $argv 2 end]
if {[llength $periods] == 0} {
  puts stderr "port_budget_table: usage: tclsh scripts/port_budget_table.tcl BUDGETS OUT PERIOD..."
  exit 1
}
source $budgets

# PORT GROUPS
# {budget direction ports}, as the levels' constraints apply them
set port_groups {
  {equalizer    input  {eq_sample eq_decision}}
  {detector_in  input  {det_decision}}
  {detector_out output {det_sample}}
  {scan_in      input  {scan_en scan_in}}
  {scan_out     output {scan_out}}
}

# The group's budget at a pin: the top's at its port plus the top's share, which for the scan
# ports is a wire delay in ns at every period.
proc group_ns {name period} {
  if {$name in {scan_in scan_out}} {
    return [expr {$::top_budget($name) * $period + [scan_share_ns $name]}]
  }
  return [expr {$::group_budget($name) * $period}]
}

proc cell {fraction period} {
  return [format "%5.1f%% %6.3f" [expr {100.0 * $fraction}] [expr {$fraction * $period}]]
}

# TABLE
set handle [open $out w]
puts $handle "# Written by scripts/port_budget_table.tcl from $budgets"
puts $handle "# External delays from the mean clock arrival: the top's at its ports and the group's at the pins"
puts $handle "# behind them, in % of the core clock period (of scan_clk's 40 ns in shift) and in ns."
set heading [format "%-13s %-9s %-24s" "port group" direction ports]
foreach period $periods {
  append heading [format "  %-13s  %-13s" "top $period ns" "group $period ns"]
}
puts $handle [string trimright $heading]
foreach entry $port_groups {
  lassign $entry name direction ports
  set line [format "%-13s %-9s %-24s" $name $direction [join $ports ", "]]
  foreach period $periods {
    set group [expr {[group_ns $name $period] / $period}]
    append line "  [cell $top_budget($name) $period]  [cell $group $period]"
  }
  puts $handle $line
}

# In shift the ports above are timed against scan_clk, of 40 ns at every grade.
set line [format "%-13s %-9s %-24s" "all in shift" both "the ports above"]
foreach period $periods {
  append line "  [cell $shift_top_budget 40.0]  [cell $shift_group_budget 40.0]"
}
puts $handle $line
close $handle
puts "port_budget_table: [llength $port_groups] port groups and shift at [join $periods { and }] ns in $out"
