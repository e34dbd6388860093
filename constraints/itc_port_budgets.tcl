# PORT BUDGETS
# External delays as fractions of the clock period, by port group: the specification's at the
# top's ports, and the hand-off budgets at the group pins behind them. The difference is the
# top's share of the cycle between a port and its pin. The scan shares come from the scan wires'
# measured delay with a margin. In shift every port keeps the tester's 40% at the top's ports,
# and the group's pins take 5% more for the top's wires.
foreach {name top group} {
  equalizer     0.45 0.55
  detector_in   0.65 0.75
  detector_out  0.65 0.75
  scan_in       0.40 0.68
  scan_out      0.40 0.70
} {
  set top_budget($name) $top
  set group_budget($name) $group
}
set shift_top_budget 0.40
set shift_group_budget 0.45
