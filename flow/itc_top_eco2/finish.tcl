source flow/itc_top_eco2/setup.tcl
set ::clock_tree_built 1
read_def $build_dir/eco2.def
read_constraints
set_wire_values
add_shift_mode
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHECKS
# The routed nets keep the antenna rule by their routes, since no diode can be added.
set violations [check_antennas -report_file $report_dir/eco2.antenna.rpt]
puts "eco2: antenna check, $violations violations"
if {$violations > 0} {
  error "eco2: $violations antenna violations on the routed nets"
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "eco2: [$net getName] has no wire"
  }
}
if {$unrouted > 0} {
  error "eco2: $unrouted nets without a wire"
}

save_stage eco2
write_verilog $build_dir/eco2.v

# The router's extraction is only a guide here: sign-off's extraction judges this stage.
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
report_stage eco2
puts [format "eco2: slow corner setup WNS %.3f ns, fast corner hold WNS %.3f ns, %s" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast] [shift_hold]]
