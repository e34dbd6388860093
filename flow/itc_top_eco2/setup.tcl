source flow/itc_top/setup.tcl

# The ECO's own folder. The layout is still itc_top, and the released top's database is only read.
set build_dir $::env(BUILD)/itc_top_eco2
set report_dir $build_dir/reports
file mkdir $report_dir
