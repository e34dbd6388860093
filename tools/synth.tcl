# gatesyn script: gatesyn tools/synth.tcl TOP NETLIST SDC REPORT_DIR RTL_FILES..
lassign $argv top netlist sdc report_dir
set rtl_files [lrange $argv 4 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# LIBRARIES
# Standard cells first, since the first Liberty sets the time unit.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
# Views of hardened blocks, for a level that holds them
foreach lef [split [string trim [expr {[info exists ::env(SYNTH_EXTRA_LEF)] ? $::env(SYNTH_EXTRA_LEF) : ""}]]] { read_lef $lef }
foreach liberty [split [string trim [expr {[info exists ::env(SYNTH_EXTRA_LIBERTY)] ? $::env(SYNTH_EXTRA_LIBERTY) : ""}]]] { read_liberty $liberty }

# Every register maps to sg13g2_dfrbp_1, which the layout swaps for sg13g2_sdfrbp_1 after the
# floorplan. Clock gates come only from the RTL's wrapper.
set_dont_use -quiet {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_*lpflow*}

# REGISTERS
# Registers keep their RTL names and polarity, so that the equivalence check and the
# sign-off's register pairing follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# A hardened block is read as a black box, and its Liberty view stands for it.
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  foreach module [split [string trim $::env(SYNTH_BLACKBOX)]] {
    lappend blackboxes -blackbox $module
  }
}
read_rtl -top $top {*}$blackboxes {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize

file mkdir $report_dir
write_netlist $netlist
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_estimate -path_count 20 > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
