# The 170 MHz grade's shift mode. Shift runs on scan_clk alone and has no core clock, so the
# grade's constraints are the specification's.
source [file join [file dirname [info script]] itc_group_shift.sdc]
