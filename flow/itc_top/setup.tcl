# SESSION
set level itc_top
set build_dir $::env(BUILD)/$level
set report_dir $build_dir/reports
file mkdir $report_dir
set flow_sdc constraints/itc_top_170_func.sdc
set_thread_count $::env(THREADS)

foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}

set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist}
set corners [expr {[info exists ::env(CORNER)] ? [list $::env(CORNER)] : {slow fast}}]
load_libraries $macro_masters $corners

# WIRE VALUES
# The platform's values, fitted to small blocks, gave the 2,000 largest nets of the routed top
# 0.73 times the wire capacitance that sign-off's extraction reads at the slow corner, and 0.93
# times at the fast corner, and the route stage read setup 0.32 ns better than sign-off. The
# top scales the signal layers' capacitance by the measured ratio at each corner, and at the
# typical corner by the slow ratio less sign-off's corner factor of 1.12.
set wire_scale {slow 1.37 typ 1.22 fast 1.07}
rename set_wire_values set_platform_wire_values
proc set_wire_values {} {
  set_platform_wire_values
  set handle [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      foreach corner $::corners {
        set_layer_rc -layer $layer -corner $corner -resistance $resistance \
          -capacitance [expr {$capacitance * [dict get $::wire_scale $corner]}]
      }
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
      foreach corner $::corners {
        set_wire_rc -signal -corner $corner -resistance $resistance -capacitance [expr {$capacitance * [dict get $::wire_scale $corner]}]
      }
    }
  }
}

# GROUP PARTITION
# Abstract and timing views from the group's own flow. Without a timing view the groups would
# stay black boxes and the paths into and out of them would go untimed, so a missing view is an
# error.
set group_master itc_group
set group_views $::env(BUILD)/itc_group
read_lef $group_views/$group_master.lef
foreach corner $corners {
  set view $group_views/${group_master}_$corner.lib
  if {![file exists $view]} {
    error "setup: no $corner timing view of $group_master ($view)"
  }
  read_liberty -corner $corner $view
}

# LAYERS
set signal_layers Metal1-Metal5
set clock_layers Metal3-Metal5

# CELLS
set flop_master sg13g2_dfrbp_1
set scan_flop_master sg13g2_sdfrbp_1
set lockup_master sg13g2_dllrq_1
set scan_chains {28 29 30 31}
set port_buffer sg13g2_buf_4
set clock_ports {clk reg_clk scan_clk}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_*lpflow*}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# SHIFT AND MBIST MODES
# The flow times the functional constraints, in which the core and register trees are
# unrelated. In shift scan_clk drives both, and hold from the short register tree into the
# core tree failed by up to 2.7 ns, so repair also sees the shift and MBIST constraints,
# loaded as further modes with a scene for each corner. Call it once the tree is built.
proc add_shift_mode {} {
  set_mode func
  set ::flow_scan_free 1
  read_sdc -mode func $::flow_sdc
  set_propagated_clock [all_clocks]
  set_mode shift
  foreach corner $::corners {
    define_scene shift_$corner -mode shift -liberty [lmap library [get_libs *_$corner*] {get_name $library}]
  }
  read_sdc -mode shift constraints/itc_top_170_shift.sdc
  set_propagated_clock [all_clocks]

  # MBIST MODE
  # With the controller active the register port reads its status through another select, and
  # that path is timed in no other mode: release 1.3's first top missed it by 1.01 ns.
  set_mode mbist
  foreach corner $::corners {
    define_scene mbist_$corner -mode mbist -liberty [lmap library [get_libs *_$corner*] {get_name $library}]
  }
  # Scan is timed in shift alone, so this mode holds scan_en at 0 as sign-off does.
  set ::flow_scan_free 0
  read_sdc -mode mbist constraints/itc_top_170_mbist.sdc
  set ::flow_scan_free 1
  set_propagated_clock [all_clocks]
  set_mode func
}

proc shift_hold {} {
  format "shift hold WNS %s" [join [lmap corner $::corners {format "%s %.3f ns" $corner [worst_slack -min -scene shift_$corner]}] ", "]
}

# PORT PATHS
# The nets and buffers between the north, south and scan ports and the group pins behind them,
# as {group_pin port direction objects}.
proc port_paths {} {
  set block [ord::get_db_block]
  set paths {}
  foreach group [$block getInsts] {
    if {[[$group getMaster] getName] ne $::group_master} continue
    foreach iterm [$group getITerms] {
      if {![regexp {^(eq_sample|eq_decision|det_sample|det_decision|scan_in|scan_out)\[} [[$iterm getMTerm] getName]]} continue
      set direction [expr {[$iterm isInputSignal] ? "input" : "output"}]
      set objects {}
      set port ""
      set nets [list [$iterm getNet]]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [get_nets -quiet [$net getName]] eq ""} continue
        lappend objects [get_nets [$net getName]]
        foreach bterm [$net getBTerms] {
          set port [$bterm getName]
        }
        foreach pin [$net getITerms] {
          set inst [$pin getInst]
          if {$inst eq $group || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
          if {$direction eq "input" && [$pin isOutputSignal]} {
            lappend objects [get_cells [$inst getName]]
            lappend nets [[$inst findITerm A] getNet]
          } elseif {$direction eq "output" && [$pin isInputSignal]} {
            lappend objects [get_cells [$inst getName]]
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal]} {
                lappend nets [$output getNet]
              }
            }
          }
        }
      }
      if {$port eq ""} {
        error "port_paths: no port behind [$group getName]/[[$iterm getMTerm] getName]"
      }
      lappend paths [list "[$group getName]/[[$iterm getMTerm] getName]" $port $direction $objects]
    }
  }
  return $paths
}

# Hold repair on placement and router estimates padded these paths with delay cells that cost
# them their share of the cycle at the slow corner, so only the ECO round, on sign-off's
# extraction, repairs their hold. The nets at the ports stay untouched throughout.
proc port_path_objects {} {
  set objects {}
  set port_nets [port_nets]
  foreach path [port_paths] {
    foreach object [lindex $path 3] {
      if {$object ni $port_nets} {
        lappend objects $object
      }
    }
  }
  return $objects
}

# PORT NETS
# Setup repair once took out the buffer behind eq_valid, and sign-off asks for one at every
# port, so the nets between the ports and their buffers are never touched.
proc port_nets {} {
  set nets {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $::clock_ports} continue
    lappend nets [get_nets [$net getName]]
  }
  return $nets
}

# PORT SHARES
# The top's share of the cycle between each port and its group pin becomes a maximum delay of
# that stretch, less MARGIN, so that repair buffers the long scan wires and hold repair stops
# short of it. The limit is set once, read back, and set again by the slack found, since the
# path's start includes the port's external delay or the group's clock-to-output arc.
source constraints/itc_port_budgets.tcl
proc constrain_port_shares {margin} {
  set_mode func
  set period [get_property [get_clocks clk] period]
  set budget_names {eq_sample equalizer eq_decision equalizer det_decision detector_in det_sample detector_out
    scan_in scan_in scan_out scan_out}
  set paths [port_paths]
  foreach path $paths {
    lassign $path group_pin port direction
    if {$direction eq "input"} {
      set_max_delay 10.0 -ignore_clock_latency -from [get_ports $port] -to [get_pins $group_pin]
    } else {
      set_max_delay 10.0 -ignore_clock_latency -through [get_pins $group_pin] -to [get_ports $port]
    }
  }
  set limits {}
  foreach path $paths {
    lassign $path group_pin port direction
    set budget [dict get $budget_names [lindex [split [lindex [split $group_pin /] 1] {[}] 0]]
    if {$budget in {scan_in scan_out}} {
      set share [expr {[scan_share_ns $budget] - $margin}]
    } else {
      set share [expr {($::group_budget($budget) - $::top_budget($budget)) * $period - $margin}]
    }
    # The scan wires are the longest, and the group clock pins run up to 0.2 ns early at the slow
    # corner, which the port delay check counts against the share: release 1.3 missed by 0.09 ns.
    if {$budget eq "scan_in"} {
      set share [expr {$share - 0.15}]
    }
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -to [get_pins $group_pin] -path_delay max -scene slow]
    } else {
      set ends [find_timing_paths -through [get_pins $group_pin] -to [get_ports $port] -path_delay max -scene slow]
    }
    set worst ""
    foreach path_end $ends {
      set start ""
      foreach point [get_property $path_end points] {
        if {$start eq "" && ($direction eq "input" || [get_full_name [get_property $point pin]] eq $group_pin)} {
          set start [get_property $point arrival]
        }
      }
      set spare [expr {[get_property $path_end slack] - ($share - ([get_property $path_end arrival] - $start))}]
      if {$worst eq "" || $spare < $worst} {
        set worst $spare
      }
    }
    if {$worst eq ""} {
      error "constrain_port_shares: no path between $port and $group_pin"
    }
    lappend limits [expr {10.0 - $worst}]
  }
  foreach path $paths limit $limits {
    lassign $path group_pin port direction
    if {$direction eq "input"} {
      set_max_delay $limit -ignore_clock_latency -from [get_ports $port] -to [get_pins $group_pin]
    } else {
      set_max_delay $limit -ignore_clock_latency -through [get_pins $group_pin] -to [get_ports $port]
    }
  }
  return [llength $paths]
}

# BAND OUTPUTS
# The group clock pins are balanced at the fast corner and reach the groups' registers up to
# 0.21 ns ahead of the top's at the slow corner. The top's paths from its core registers into
# the groups' band pins are therefore held to half the cycle, which the group's constraints
# leave them, less that residual.
proc constrain_band_outputs {} {
  set_mode func
  set limit [expr {0.5 * [get_property [get_clocks clk] period] - 0.21}]
  set pins {}
  foreach group [get_cells -filter "ref_name == $::group_master"] {
    foreach pin [get_pins -of_objects $group -filter "direction == input"] {
      if {![regexp {/(clk|rst_n|scan_en|eq_sample|eq_decision|det_decision|scan_in)(\[|$)} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  set_max_delay $limit -ignore_clock_latency -from [all_registers -clock clk] -to $pins
  return [format "%d band pins held to %.2f ns" [llength $pins] $limit]
}
