# SETTINGS
set level $::env(LEVEL)
set corner $::env(CORNER)
set step $::env(ACCURACY_STEP)
set report $::env(ACCURACY_REPORT)
set figures $report.netlist
set slew 0.1                            ;# ns, at every input and clock port
set load 0.02                           ;# pF, at every output, as the constraints set it

# PORT GROUPS
# {name kind clock patterns}: clock-to-output (output) or setup (input) arcs
switch $level {
  itc_group {
    set groups {
      {det_sample output clk {det_sample[*]}}
      {band_outputs output clk {upd_acc_* upd_status[*] edge_west_out edge_east_out bist_fail[*]}}
      {scan_out output clk {scan_out[*]}}
      {eq_inputs input clk {eq_sample[*] eq_decision[*]}}
      {det_decision input clk {det_decision[*]}}
    }
  }
  itc_top -
  itc_top_eco2 {
    set groups {
      {det_sample output clk {det_sample[*] det_sample_valid}}
      {register_outputs output reg_clk {reg_ack reg_rdata[*]}}
      {scan_out output clk {scan_out[*]}}
      {eq_inputs input clk {eq_sample[*] eq_decision[*] eq_valid}}
      {det_decision input clk {det_decision[*] det_decision_valid}}
      {register_inputs input reg_clk {reg_req reg_write reg_addr[*] reg_wdata[*]}}
    }
  }
  default {
    error "view_accuracy: no port groups for $level"
  }
}

# MEASUREMENT
# The worst late path of one edge into an output from a register, as its arrival after the clock
# edge at time 0, or out of an input into a register, as its setup time at the port. Paths that
# start at a port or end at one, and those under set_max_delay, are not arcs of the view.
proc is_port {pin} {
  expr {[get_ports -quiet [get_full_name $pin]] ne ""}
}

proc measure {kind clock port edge} {
  if {$kind eq "output"} {
    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max \
      -endpoint_path_count 20 -group_path_count 20]
  } else {
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -endpoint_path_count 1 -group_path_count 200]
  }
  set worst ""
  foreach path_end $ends {
    if {[$path_end is_path_delay] || ![$path_end is_check] && $kind eq "input"} continue
    if {$kind eq "output"} {
      if {[is_port [get_property $path_end startpoint]] || [get_name [get_property $path_end startpoint_clock]] ne $clock} continue
      set value [get_property $path_end arrival]
    } else {
      if {[is_port [get_property $path_end endpoint]] || [get_name [get_property $path_end endpoint_clock]] ne $clock} continue
      set first [get_property [lindex [get_property $path_end points] 0] arrival]
      set period [get_property [get_property $path_end endpoint_clock] period]
      set value [expr {[get_property $path_end arrival] - $first - [get_property $path_end required] + $period}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc measure_all {groups} {
  set values {}
  foreach group $groups {
    lassign $group name kind clock patterns
    foreach port [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]] {
      foreach edge {rise fall} {
        dict set values [list $name $port $edge] [measure $kind $clock $port $edge]
      }
    }
  }
  return $values
}

proc spef_of {dir corner} {
  set found [glob -nocomplain $dir/${corner}_*.spef]
  if {[llength $found] != 1} {
    error "view_accuracy: [llength $found] parasitics files for the $corner corner in $dir"
  }
  return [lindex $found 0]
}

# NETLIST STEP
# The routed netlist with the flow's constraints, as the view was written, timed on the router's
# extraction and then on sign-off's. Its figures go beside the report for the model step.
if {$step eq "netlist"} {
  source flow/$level/setup.tcl
  source scripts/view_constraints.tcl
  set ::clock_tree_built 1
  read_db [stage_path $::env(VIEW_STAGE) odb]
  # Every input goes without its driving cell here, so that both steps see the same slews. The
  # view leaves the clock uncertainty out of its setup times, and so does this comparison.
  read_view_constraints $flow_sdc [lmap port [all_inputs] {get_full_name $port}]
  set_wire_values
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_input_transition $slew [all_inputs]
  set_load $load [all_outputs]
  set clocks [lmap clock [all_clocks] {list [get_name $clock] [get_property $clock period]}]

  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set router [measure_all $groups]
  set spef [spef_of $::env(ACCURACY_SPEF_DIR) $corner]
  read_spef $spef
  set signoff [measure_all $groups]

  set handle [open $figures w]
  puts $handle [list clocks $clocks spef $spef router $router signoff $signoff]
  close $handle
  exit 0
}

# MODEL STEP
# The view is linked as the one cell of a wrapper whose ports carry the same names.
if {$step ne "model"} {
  error "view_accuracy: ACCURACY_STEP must be netlist or model, not $step"
}
set handle [open $figures]
set netlist [read $handle]
close $handle
set view $::env(ACCURACY_VIEW)
set handle [open $view]
set text [read $handle]
close $handle

set ranges {}
foreach {- name from to} [regexp -all -inline {type \("([^"]+)"\) \{[^\}]*?bit_from : ([0-9]+);\s*bit_to : ([0-9]+);} $text] {
  dict set ranges $name "\[$from:$to\]"
}
set ports {}
foreach {- kind name body} [regexp -all -inline {\n    (bus|pin)\("([^"\[]+)"\) \{([^\}]*?direction : [a-z]+)} $text] {
  regexp {direction : ([a-z]+)} $body -> direction
  set range ""
  if {$kind eq "bus"} {
    regexp {bus_type : ([^;\s]+)} $body -> type
    set range [dict get $ranges $type]
  }
  lappend ports [list $name $direction $range]
}
if {[llength $ports] == 0} {
  error "view_accuracy: no ports found in $view"
}
set wrapper $report.wrapper.v
set handle [open $wrapper w]
puts $handle "module accuracy_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction range
  puts $handle "  $direction $range $name;"
}
if {![regexp {\n  cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> cell_name]} {
  error "view_accuracy: no cell found in $view"
}
puts $handle "  $cell_name view ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $handle "endmodule"
close $handle

read_liberty $view
read_verilog $wrapper
link_design accuracy_wrapper
foreach clock [dict get $netlist clocks] {
  lassign $clock name period
  create_clock -name $name -period $period [get_ports $name]
}
# With an ideal clock the timer takes the view's clock tree delay out of its arcs again.
set_propagated_clock [all_clocks]
# The view's delays leave out the 5% derates of the constraints, which the level above applies
# to them as it does to its own cells. Its checks have them already.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
foreach group $groups {
  lassign $group name kind clock patterns
  if {$kind eq "output"} {
    set_output_delay 0 -clock $clock [get_ports $patterns]
  } else {
    set_input_delay 0 -clock $clock [get_ports $patterns]
  }
}
set model [measure_all $groups]

# REPORT
# Differences are the view's figure less the netlist's, so a positive one is pessimistic.
set router [dict get $netlist router]
set signoff [dict get $netlist signoff]
set handle [open $report w]
proc line {text} {
  puts $::handle $text
  puts "ACCURACY $text"
}
proc figure {value} {
  expr {$value eq "" ? "-" : [format %.3f $value]}
}
line "$level $corner: [file tail $view] against the netlist of the $::env(VIEW_STAGE) stage, ports at $slew ns and $load pF"
line "netlist with the router's extraction, and with sign-off's ([file tail [dict get $netlist spef]]); ns, view less netlist"
line [format "%-17s %-6s %5s %9s %9s %9s %8s %8s %8s %8s" group kind arcs view_max router sign-off worst mean worst mean]
line [format "%-17s %-6s %5s %9s %9s %9s %17s %17s" "" "" "" "" max max "against router" "against sign-off"]
set details {}
set empty 0
foreach group $groups {
  lassign $group name kind clock patterns
  set arcs 0
  set missing 0
  set maxima {}
  set differences {router {} signoff {}}
  dict for {key value} $model {
    if {[lindex $key 0] ne $name} continue
    set netlist_values [list [dict get $router $key] [dict get $signoff $key]]
    if {$value eq "" || "" in $netlist_values} {
      incr missing
      lappend details [format "%-17s %-18s %-4s view %s, router %s, sign-off %s (no arc)" $name [lindex $key 1] [lindex $key 2] \
        [figure $value] [figure [lindex $netlist_values 0]] [figure [lindex $netlist_values 1]]]
      continue
    }
    incr arcs
    lassign $netlist_values by_router by_signoff
    dict lappend maxima view $value
    dict lappend maxima router $by_router
    dict lappend maxima signoff $by_signoff
    dict lappend differences router [expr {$value - $by_router}]
    dict lappend differences signoff [expr {$value - $by_signoff}]
    lappend details [format "%-17s %-18s %-4s view %7.3f  router %7.3f %+7.3f  sign-off %7.3f %+7.3f" $name [lindex $key 1] [lindex $key 2] \
      $value $by_router [expr {$value - $by_router}] $by_signoff [expr {$value - $by_signoff}]]
  }
  if {$arcs == 0} {
    line [format "%-17s %-6s %5d  no arc measured" $name $kind 0]
    incr empty
    continue
  }
  set columns {}
  foreach source {router signoff} {
    set values [dict get $differences $source]
    set worst [lindex [lsort -real -decreasing [lmap value $values {expr {abs($value)}}]] 0]
    set signed [lindex $values [lsearch -real [lmap value $values {expr {abs($value)}}] $worst]]
    lappend columns [format %+.3f $signed] [format %+.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  line [format "%-17s %-6s %5d %9.3f %9.3f %9.3f %8s %8s %8s %8s" $name $kind $arcs \
    [tcl::mathfunc::max {*}[dict get $maxima view]] [tcl::mathfunc::max {*}[dict get $maxima router]] \
    [tcl::mathfunc::max {*}[dict get $maxima signoff]] {*}$columns]
  if {$missing} {
    line [format "%-17s %d arcs without a figure on one side, listed below" $name $missing]
  }
}
puts $handle ""
puts $handle "ARCS"
foreach detail $details {
  puts $handle $detail
}
close $handle

# A group without a single arc on both sides means that the measurement broke, not the view.
if {$empty} {
  puts "view_accuracy: $empty port groups without an arc"
  exit 1
}
