# SESSION
set level itc_top
set build_dir $::env(BUILD)/$level
set report_dir $build_dir/reports
file mkdir $report_dir
set flow_sdc constraints/itc_top_func.sdc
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

# SHIFT MODE
# The flow times the functional constraints, in which the core and register trees are
# unrelated. In shift scan_clk drives both, and hold from the short register tree into the
# core tree failed by up to 2.7 ns, so repair also sees the shift constraints, loaded as a
# second mode with a scene for each corner. Call it once the tree is built.
proc add_shift_mode {} {
  set_mode func
  set ::flow_scan_free 1
  read_sdc -mode func $::flow_sdc
  set_propagated_clock [all_clocks]
  set_mode shift
  foreach corner $::corners {
    define_scene shift_$corner -mode shift -liberty [lmap library [get_libs *_$corner*] {get_name $library}]
  }
  read_sdc -mode shift constraints/itc_top_shift.sdc
  set_propagated_clock [all_clocks]
  set_mode func
}

proc shift_hold {} {
  format "shift hold WNS %s" [join [lmap corner $::corners {format "%s %.3f ns" $corner [worst_slack -min -scene shift_$corner]}] ", "]
}
