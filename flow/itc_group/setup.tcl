# SESSION
set level itc_group
set build_dir $::env(BUILD)/$level
set report_dir $build_dir/reports
file mkdir $report_dir
set flow_sdc constraints/itc_group_170_func.sdc
set_thread_count $::env(THREADS)

foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}

set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
# A timing view is written in a session of its one corner; every other stage times slow and fast.
set corners [expr {[info exists ::env(CORNER)] ? [list $::env(CORNER)] : {slow fast}}]
load_libraries $macro_masters $corners

# LAYERS
set signal_layers Metal1-Metal5
set clock_layers Metal3-Metal5

# CELLS
set flop_master sg13g2_dfrbp_1
set scan_flop_master sg13g2_sdfrbp_1
set scan_chain_count 7
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_*lpflow*}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
