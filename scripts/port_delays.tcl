# SETTINGS
set netlist $::env(PORT_NETLIST)
set spef_dir $::env(PORT_SPEF_DIR)
set group_views $::env(PORT_GROUP_VIEWS)
set corner [expr {[info exists ::env(PORT_CORNER)] ? $::env(PORT_CORNER) : "slow"}]
set budgets [expr {[info exists ::env(PORT_BUDGETS)] ? $::env(PORT_BUDGETS) : "constraints/itc_port_budgets.tcl"}]
set report $::env(PORT_REPORT)
# The core clock period: the specification's 155 MHz unless PORT_PERIOD gives a grade's.
set period [expr {[info exists ::env(PORT_PERIOD)] ? $::env(PORT_PERIOD) : 6.45}]
set shift_period 40.0
set groups {u_group0 u_group1 u_group2 u_group3}
file mkdir [file dirname $report]

proc fail {message} {
  puts "PORTS FAIL $message"
  exit 1
}

# HAND-OFF TABLE
# {name direction top_ports group_pins budget}: the port groups of the budgets that both levels'
# constraints read. The group's scan ports take scan_in[0] to scan_in[27] and give scan_out[0]
# to scan_out[27], the top's own chains the rest. scan_en and test_mode are held constant in
# func and mbist and so have no timed path there.
set port_groups {
  {eq_* input {eq_sample[*] eq_decision[*]} {eq_sample[*] eq_decision[*]} equalizer}
  {det_decision input {det_decision[*]} {det_decision[*]} detector_in}
  {det_sample output {det_sample[*]} {det_sample[*]} detector_out}
  {scan_in input {scan_in[*]} {scan_in[*]} scan_in}
  {scan_out output {scan_out[*]} {scan_out[*]} scan_out}
}
foreach file [list $budgets $netlist] {
  if {![file exists $file]} {
    fail "missing input $file"
  }
}
source $budgets
set table {}
foreach entry $port_groups {
  lassign $entry name direction top_ports group_pins budget
  if {$budget in {scan_in scan_out}} {
    if {[catch {scan_share_ns $budget} share]} {
      fail "no scan share of $budget in $budgets"
    }
  } elseif {![info exists top_budget($budget)] || ![info exists group_budget($budget)]} {
    fail "no budgets of $budget in $budgets"
  } else {
    set share [expr {($group_budget($budget) - $top_budget($budget)) * $period}]
  }
  lappend table [list $name $direction $top_ports $group_pins $share \
    [expr {($shift_group_budget - $shift_top_budget) * $shift_period}]]
}

# DESIGN
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_suffix {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C}
set macro_suffix {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m55C}
if {![dict exists $cell_suffix $corner]} {
  fail "no corner $corner"
}
set spef [lindex [glob -nocomplain $spef_dir/${corner}_*.spef] 0]
set group_view $group_views/itc_group_$corner.lib
set latency_file $group_views/itc_group_$corner.latency
foreach file [list $spef $group_view $latency_file] {
  if {$file eq "" || ![file exists $file]} {
    fail "missing input '$file' for the $corner corner"
  }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_[dict get $cell_suffix $corner].lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_${corner}_[dict get $macro_suffix $corner].lib
}
read_liberty $group_view
read_verilog $netlist
link_design itc_top
read_spef $spef
puts "PORTS $netlist, $spef, $group_view"

# CONSTRAINTS
# Delays from each port to the group pin behind it, with the board's driving cell and load and
# the OCV derates of the top's constraints. Every port of a group is timed from or to clk.
# With PORT_HOLD_SDC, a mode's own constraints instead, and the hold slack of each port's path
# with and without its delay cells, which are left out only by subtracting their delay.
set hold_sdc [expr {[info exists ::env(PORT_HOLD_SDC)] ? $::env(PORT_HOLD_SDC) : ""}]
set ::clock_tree_built 1
if {$hold_sdc eq ""} {
  create_clock -name clk -period $period [get_ports clk]
  set_case_analysis 0 [get_ports test_mode]
  source constraints/itc_top_common.sdc
  set_propagated_clock [all_clocks]
  foreach entry $table {
    lassign $entry name direction top_ports
    if {$direction eq "input"} {
      set_input_delay 0 -clock clk [get_ports $top_ports]
    } else {
      set_output_delay 0 -clock clk [get_ports $top_ports]
    }
  }
} else {
  read_sdc $hold_sdc
}

# CLOCK PINS
# Each group pin against the top registers' mean arrival less the group's own mean latency
set handle [open $latency_file]
set group_latency [string trim [read $handle]]
close $handle
set core_clock [expr {[get_clocks -quiet clk] ne "" ? "clk" : "scan_clk"}]
set top_mean [mean_clock_arrival $core_clock]
set target [expr {$top_mean - $group_latency}]
set out [open $report w]
puts $out [format "corner %s, clock %s: top registers %.3f ns, group latency %.3f ns, group pin target %.3f ns" \
  $corner $core_clock $top_mean $group_latency $target]
foreach group $groups {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $group/clk]]
  if {![regexp "\\($core_clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no clock arrival at $group/clk"
  }
  set arrival [expr {($early + $late) / 2}]
  dict set residual $group [expr {$arrival - $target}]
  puts $out [format "clock pin %s %.3f ns, %+.3f ns against the target" $group $arrival [expr {$arrival - $target}]]
}

# DELAYS
# The worst of the rising and falling edge, from the input delay at the port to the group pin,
# or from the group pin to the output port. The budgets count from the mean register arrival at
# each level, so a group pin off its target adds its residual where it works against the path.
# Hold delay cells on that stretch (named by the repair, or delay gates) are counted apart.
proc port_delay {direction port group_pin {check max}} {
  set worst ""
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_pins $group_pin] -path_delay $check]
    } else {
      set ends [find_timing_paths -through [get_pins $group_pin] -${edge}_to [get_ports $port] -path_delay $check]
    }
    foreach path_end $ends {
      set inside [expr {$direction eq "input"}]
      set at_pin 0.0
      set held 0.0
      set last ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set instance [get_property $pin instance]
        if {$inside && $instance ne "" && [get_property $pin direction] eq "output"} {
          if {[string match hold* [get_name $instance]] || [string match sg13g2_dlygate* [get_property $instance ref_name]]} {
            set held [expr {$held + $arrival - $last}]
          }
        }
        if {[get_full_name $pin] eq $group_pin} {
          set at_pin $arrival
          set inside 1
        }
        set last $arrival
      }
      set delay [expr {$direction eq "input" ? $last : $last - $at_pin}]
      set slack [get_property $path_end slack]
      if {$check eq "min"} {
        if {$worst eq "" || $slack < [lindex $worst 2]} {
          set worst [list $delay $held $slack]
        }
      } elseif {$worst eq "" || $delay > [lindex $worst 0]} {
        set worst [list $delay $held $slack]
      }
    }
  }
  return $worst
}

# The top's port behind a group pin, of the port group's names
proc group_pin_ports {direction group_pin top_ports} {
  if {$direction eq "input"} {
    set found [get_fanin -to [get_pins $group_pin] -startpoints_only]
  } else {
    set found [get_fanout -from [get_pins $group_pin] -endpoints_only]
  }
  set ports {}
  foreach object $found {
    set port_name [get_full_name $object]
    foreach pattern $top_ports {
      if {[string equal -length [expr {[string first {[} $pattern] + 1}] $pattern $port_name]} {
        lappend ports $port_name
      }
    }
  }
  return $ports
}

set status 0
set listing [open $report.ports w]
foreach entry $table {
  lassign $entry name direction top_ports group_pins share shift_share
  set worst ""
  set count 0
  set held_ports 0
  set held_total 0.0
  set worst_bare ""
  set needed 0
  foreach group $groups {
    foreach pin [get_pins $group/[join $group_pins " $group/"]] {
      set group_pin [get_full_name $pin]
      set ports [group_pin_ports $direction $group_pin $top_ports]
      if {[llength $ports] != 1} {
        fail "$group_pin has [llength $ports] ports of $name behind it ([join $ports { }])"
      }
      set port [lindex $ports 0]
      set measured [port_delay $direction $port $group_pin [expr {$hold_sdc eq "" ? "max" : "min"}]]
      if {$measured eq ""} {
        fail "no timed path between $port and $group_pin"
      }
      lassign $measured delay held slack
      # A group clocked early takes time from its inputs, one clocked late from its outputs
      set skew [dict get $residual $group]
      set taken [expr {$delay + max(0.0, $direction eq "input" ? -$skew : $skew)}]
      puts $listing [format "%-12s %-14s %-22s delay %6.3f  with the clock %6.3f  delay cells %6.3f  slack %6.3f" \
        $name $port $group_pin $delay $taken $held $slack]
      incr count
      if {$held > 0} {
        incr held_ports
        set held_total [expr {$held_total + $held}]
      }
      set bare [expr {$slack - $held}]
      if {$held > 0 && $bare < 0} {
        incr needed
      }
      if {$worst_bare eq "" || $bare < $worst_bare} {
        set worst_bare $bare
      }
      if {$hold_sdc ne ""} {
        if {$worst eq "" || $slack < [lindex $worst 4]} {
          set worst [list $delay $held $port $group_pin $slack $taken]
        }
      } elseif {$worst eq "" || $taken > [lindex $worst 5]} {
        set worst [list $delay $held $port $group_pin $slack $taken]
      }
    }
  }
  lassign $worst delay held port group_pin slack taken
  if {$hold_sdc ne ""} {
    puts $out [format "%-12s hold slack worst %6.3f ns (%s to %s, delay cells %.3f ns), without delay cells worst %6.3f ns" \
      $name $slack $port $group_pin $held $worst_bare]
    puts $out [format "%-12s %d ports, %d with delay cells (%.3f ns in all), %d of which would miss hold without them" \
      $name $count $held_ports $held_total $needed]
    continue
  }
  foreach {mode limit} [list func/mbist $share shift $shift_share] {
    set verdict [expr {$taken <= $limit ? "within" : "OVER"}]
    if {$verdict eq "OVER"} {
      set status 1
    }
    puts $out [format "%-12s %-10s share %6.3f ns  worst %6.3f ns with the clock, %6.3f ns delay (%s to %s, delay cells %.3f ns)  %s" \
      $name $mode $limit $taken $delay $port $group_pin $held $verdict]
  }
  puts $out [format "%-12s %d ports, %d with hold delay cells, %.3f ns of delay cells in all" $name $count $held_ports $held_total]
}
close $out
close $listing

set handle [open $report]
foreach line [split [string trim [read $handle]] \n] {
  puts "PORTS $line"
}
close $handle
if {$hold_sdc ne ""} {
  puts "PORTS HOLD $hold_sdc at the $corner corner, for the record only"
  exit 0
}
if {$status} {
  puts "PORTS FAIL a port group is over its share of the hand-off table at the $corner corner"
  exit 1
}
puts "PORTS PASS every port group within its share at the $corner corner"
