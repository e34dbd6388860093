# PORT BUDGETS
# External delays as fractions of the clock period, by port group: the specification's at the
# top's ports, and the hand-off budgets at the group pins behind them. The difference is the
# top's share of the cycle between a port and its pin. In shift every port keeps the tester's
# 40% at the top's ports, and the group's pins take 5% more for the top's wires. The same
# fractions hold at the 155 MHz specification and at the 170 MHz grade.
foreach {name top group} {
  equalizer     0.45 0.55
  detector_in   0.65 0.75
  detector_out  0.65 0.75
} {
  set top_budget($name) $top
  set group_budget($name) $group
}
set shift_top_budget 0.40
set shift_group_budget 0.45

# The scan ports keep the tester's 40% at the top's ports. The top's share between a scan port
# and its group pin is the scan wires' measured delay across the band with a margin, so it stays
# in nanoseconds at every period: 1.806 ns in and 1.935 ns out, which is 28% and 30% of 6.45 ns
# and 30.7% and 32.9% of the grade's 5.88 ns.
set top_budget(scan_in) 0.40
set top_budget(scan_out) 0.40
proc scan_share_ns {name} {
  return [dict get {scan_in 1.806 scan_out 1.935} $name]
}

