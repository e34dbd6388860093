source flow/itc_top/setup.tcl
set ::clock_tree_built 1
read_stage finish
add_shift_mode
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [port_nets]

# PARASITICS
# Sign-off's own extraction where it exists for every corner (files named by the kit's corner,
# such as slow_1p08V_125C.spef), else the router's. Each corner serves both modes.
set signoff_parasitics [expr {[info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) : "$::env(BUILD)/signoff_parasitics_itc_top/parasitics"}]
set spefs [lmap corner $corners {lindex [glob -nocomplain $signoff_parasitics/${corner}_*.spef] 0}]
if {"" in $spefs} {
  puts "eco: no sign-off parasitics, extracting"
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
} else {
  foreach corner $corners spef $spefs {
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
    read_spef -corner mbist_$corner $spef
  }
}

# REPAIR
# Cells that stand keep their places: only new and resized cells move in legalization.
set block [ord::get_db_block]
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set standing [$inst getName] [[$inst getMaster] getName]
  }
}
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]}]]
  }
  return $pins
}
set before [net_pins $block]

remove_fillers
global_route -start_incremental

# GROUP CLOCK BALANCE
# The clock stage balanced the groups' pins at the fast corner on placement estimates. A group
# whose pin is early on sign-off's extraction gets strong buffers in front of it, where its
# 0.4 pF load leaves the feed wires as extracted.
if {"" ni $spefs} {
  set balance_corner fast
  foreach corner $corners {
    set handle [open $::env(BUILD)/itc_group/itc_group_$corner.latency]
    dict set group_latency $corner [string trim [read $handle]]
    close $handle
  }
  set target [expr {[mean_clock_arrival clk $balance_corner] - [dict get $group_latency $balance_corner]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $group_master} continue
    set name [$inst getName]
    set added [pad_clock [get_pins $name/clk] $target [list clock_arrival $balance_corner [get_pins $name/clk]] ${name}_clock_eco \
      {sg13g2_buf_16 sg13g2_buf_8} {}]
    puts [format "eco: %s clock pin %s, %d buffers" $name [join [lmap corner $corners {
      format "%+.3f ns at %s" [expr {[clock_arrival $corner [get_pins $name/clk]] - [mean_clock_arrival clk $corner] + [dict get $group_latency $corner]}] $corner
    }] ", "] $added]
  }
}

# PORT HOLD
# The top's port budgets count from its own reference register, and the chip's flat timing from
# one among all registers, nine in ten of which are the groups'. An output launched by a top
# register shares most of its clock path with the top's reference but hardly any with the flat
# one, and lost up to 0.1 ns of reconvergence credit there (det_sample_valid, run 46), so these
# keep 0.1 ns more hold here. The groups' outputs read within 0.012 ns of flat timing (run 43)
# and keep 0.03 ns more.
set group_outputs {}
foreach path [port_paths] {
  if {[lindex $path 2] eq "output"} {
    lappend group_outputs [lindex $path 1]
  }
}
set top_outputs {}
foreach port [get_ports {det_sample* scan_out*}] {
  if {[get_full_name $port] ni $group_outputs} {
    lappend top_outputs $port
  }
}
foreach {extra outputs} [list 0.10 $top_outputs 0.03 [get_ports $group_outputs]] {
  set_mode shift
  set_output_delay {*}[at_mean_arrival scan_clk] -min -$extra $outputs
  set_mode mbist
  set_output_delay {*}[at_mean_arrival clk] -min -$extra $outputs
  set_mode func
  set_output_delay {*}[at_mean_arrival clk] -min -$extra $outputs
}
puts "eco: [constrain_port_shares 0.10] port paths held to their share of the cycle"
puts "eco: [constrain_band_outputs]"

# Seen flat in shift, the register port's inputs count from a register among all, which the
# scan clock reaches earlier than the top's own: hold there missed by 0.043 ns, so the round
# pads them for 0.08 ns more.
set_mode shift
set_input_delay {*}[at_mean_arrival scan_clk] -min -0.08 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_mode func

repair_timing -setup -setup_margin 0.02 -skip_pin_swap
# Ends that meet the margin get no padding, so that the port paths take only the delay cells
# that their hold on sign-off's extraction needs.
repair_timing -hold -hold_margin 0.03 -hold_missed_only
# By name, since repair may have removed or resized some of these cells.
set unchanged {}
dict for {name master} $standing {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    lappend unchanged $inst
  }
}
foreach inst $unchanged { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }

# Wires of every net whose pins changed or moved are routed anew.
set after [net_pins $block]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets routed anew"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
filler_placement $fill_cells
global_connect

check_antennas -report_file $report_dir/eco.antenna.rpt

# Saved ahead of extraction, which drops the router's patches from the database.
save_stage eco
write_verilog $build_dir/eco.v

# The router's extraction reads the band's long routes up to 0.13 ns slower than sign-off's, so
# these figures are only a guide here: sign-off judges the slack of this stage.
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
report_stage eco
puts [format "eco: slow corner setup WNS %.3f ns, fast corner hold WNS %.3f ns, %s" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast] [shift_hold]]
