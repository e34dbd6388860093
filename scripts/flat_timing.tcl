# SETTINGS
set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set group_netlist $::env(FLAT_GROUP_NETLIST)
set top_spef_dir $::env(FLAT_TOP_SPEF_DIR)
set group_spef_dir $::env(FLAT_GROUP_SPEF_DIR)
set parasitics $::env(FLAT_PARASITICS)
set report_dir $::env(FLAT_REPORT_DIR)
# The top's constraints of the mode, at the specification's period or, with FLAT_CONFIG=itc_top_170,
# at the grade's
set config [expr {[info exists ::env(FLAT_CONFIG)] ? $::env(FLAT_CONFIG) : "itc_top"}]
set sdc constraints/${config}_$mode.sdc
set corners {slow fast}
set groups {u_group0 u_group1 u_group2 u_group3}
file mkdir $report_dir

proc fail {message} {
  puts "FLAT FAIL $message"
  exit 1
}

# INPUTS
# Extracted files are named by corner and conditions (slow_1p08V_125C.spef); the estimates by
# corner alone (estimate_slow.spef).
proc spef_file {dir corner} {
  set found [lsort [glob -nocomplain $dir/${corner}_*.spef $dir/$corner.spef $dir/estimate_$corner.spef]]
  if {[llength $found] != 1} {
    fail "[llength $found] parasitics files for the $corner corner in $dir"
  }
  return [lindex $found 0]
}

foreach file [list $top_netlist $group_netlist $sdc] {
  if {![file exists $file]} {
    fail "missing input $file"
  }
}
set spefs {}
foreach corner $corners {
  dict set spefs $corner top [spef_file $top_spef_dir $corner]
  dict set spefs $corner group [spef_file $group_spef_dir $corner]
}
if {$parasitics ni {extracted estimated}} {
  fail "parasitics must be extracted or estimated, not $parasitics"
}
puts "FLAT mode $mode, parasitics $parasitics"
puts "FLAT netlists $top_netlist $group_netlist"

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_suffix {slow 1p08V_125C fast 1p32V_m40C}
set macro_suffix {slow 1p08V_125C fast 1p32V_m55C}
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_[dict get $cell_suffix $corner].lib
  foreach macro $macros {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_${corner}_[dict get $macro_suffix $corner].lib
  }
}

# DESIGN
# No LEF is read, so the groups link as their netlists and keep their hierarchy.
read_verilog $group_netlist
read_verilog $top_netlist
link_design itc_top
foreach group $groups {
  if {[get_cells -quiet $group] eq ""} {
    fail "no instance $group in the top's netlist"
  }
  if {[get_property [get_cells $group] is_hierarchical] != 1} {
    fail "$group linked as a leaf cell, not as the group's netlist"
  }
}

# PARASITICS
foreach corner $corners {
  read_spef -corner $corner [dict get $spefs $corner top]
  foreach group $groups {
    read_spef -corner $corner -path $group [dict get $spefs $corner group]
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt

# SLACK
set negative 0
set summary [open $report_dir/summary.txt w]
proc note {line} {
  puts $::summary $line
  puts "FLAT $line"
}
set annotation [open $report_dir/annotation.rpt]
note "$mode [string trim [gets $annotation]] (tie cells and open outputs among them)"
close $annotation

foreach corner $corners {
  foreach {side name} {max setup min hold} {
    set slack [worst_slack -$side -corner $corner]
    note [format "%-6s %-4s %-5s worst %8.3f ns" $mode $corner $name $slack]
    if {$slack < 0} {
      incr negative
    }
    report_checks -path_delay $side -corner $corner -group_path_count 5 -format full_clock_expanded \
      > $report_dir/${corner}_$name.rpt
  }
}

# CROSSINGS OF THE GROUP BOUNDARY
# Paths through the groups' input pins start in the top or in another group, paths through
# their output pins end in the top or in a group. Each is sorted by where it starts and ends,
# with the top's ports apart from its registers and macros.
set group_inputs [get_pins -quiet -filter "direction == input" [lmap group $groups {string cat $group /*}]]
set group_outputs [get_pins -quiet -filter "direction == output" [lmap group $groups {string cat $group /*}]]
if {[llength $group_inputs] == 0 || [llength $group_outputs] == 0} {
  fail "no pins found on the group instances"
}

proc level_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^u_group[0-3]/} $name]} {
    return group
  }
  if {[get_ports -quiet $name] ne ""} {
    return port
  }
  return top
}

proc crossing_class {path_end} {
  set from [level_of [get_property $path_end startpoint]]
  set to [level_of [get_property $path_end endpoint]]
  if {$from ne "group" && $to ne "group"} {
    return "${from}_through_group"
  }
  return "${from}_to_$to"
}

proc pin_object {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  return [get_pins $name]
}

foreach corner $corners {
  foreach {side name} {max setup min hold} {
    set worst {}
    foreach pins [list $group_inputs $group_outputs] {
      set ends [find_timing_paths -through $pins -path_delay $side -corner $corner \
        -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
      foreach path_end $ends {
        set class [crossing_class $path_end]
        set slack [get_property $path_end slack]
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
          dict set worst $class [list $slack [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
        }
      }
    }
    foreach class [concat {top_to_group port_to_group group_to_top group_to_port group_to_group} \
      [lsearch -all -inline [dict keys $worst] *_through_group]] {
      if {![dict exists $worst $class]} {
        note [format "%-6s %-4s %-5s %-17s no path" $mode $corner $name $class]
        continue
      }
      lassign [dict get $worst $class] slack from to
      note [format "%-6s %-4s %-5s %-17s %8.3f ns  %s -> %s" $mode $corner $name $class $slack $from $to]
      report_checks -path_delay $side -corner $corner -from [pin_object $from] -to [pin_object $to] \
        -format full_clock_expanded -fields {slew cap fanout} > $report_dir/${corner}_${name}_$class.rpt
    }
  }
}
close $summary

# VERDICT
# Estimated parasitics exit with 2 where they would pass, so that they never count as a pass.
if {$negative} {
  puts "FLAT FAIL $mode: $negative negative worst slacks, $parasitics parasitics"
  exit 1
}
if {$parasitics eq "estimated"} {
  puts "FLAT ESTIMATED $mode: parasitics estimated from placement, never a pass"
  exit 2
}
puts "FLAT PASS $mode"
