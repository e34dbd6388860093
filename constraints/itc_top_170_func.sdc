# The 170 MHz grade's func mode: the specification's constraints with the core clock at 5.88 ns
# and the shares that follow from it.
set grade_period 5.88
source [file join [file dirname [info script]] itc_top_func.sdc]
unset grade_period
