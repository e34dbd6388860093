# LIBRARIES AND CORNERS
# LEF views come from the kit's flow platform where it has them, as sign-off reads them: the
# kit's own technology LEF has via rules that the platform's lacks, so a grid made with it
# would not read back there.
proc load_libraries {macros corners} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $platform/sg13g2_tech.lef
  read_lef $platform/sg13g2_stdcell.lef
  foreach macro $macros {
    if {[file exists $platform/$macro.lef]} {
      read_lef $platform/$macro.lef
    } else {
      read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
  }

  set cell_suffix {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C}
  set macro_suffix {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m55C}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_[dict get $cell_suffix $corner].lib
    foreach macro $macros {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_${corner}_[dict get $macro_suffix $corner].lib
    }
  }
}

# Wire values of the kit's own flow platform, fitted to its extraction
proc set_wire_values {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# STAGES
proc stage_path {stage suffix} {
  return $::build_dir/$stage.$suffix
}

proc read_constraints {} {
  set ::flow_scan_free 1
  read_sdc $::flow_sdc
}

# A stage starts from the database of the one before it, with the flow's constraints.
proc read_stage {stage} {
  read_db [stage_path $stage odb]
  read_constraints
  set_wire_values
}

# The DEF goes beside the database, for sign-off and the other level.
proc save_stage {stage} {
  write_db [stage_path $stage odb]
  write_def [stage_path $stage def]
}

proc report_stage {stage} {
  set path $::report_dir/$stage
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $path.setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $path.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $path.electrical.rpt
  set summary [open $path.summary w]
  foreach corner $::corners {
    puts $summary "$corner setup_wns [format %.3f [worst_slack -max -corner $corner]] setup_tns [format %.3f [total_negative_slack -max -corner $corner]]"
    puts $summary "$corner hold_wns [format %.3f [worst_slack -min -corner $corner]] hold_tns [format %.3f [total_negative_slack -min -corner $corner]]"
  }
  puts $summary "utilization [format %.3f [rsz::utilization]]"
  close $summary
  report_design_area
}
