source flow/itc_group/setup.tcl
read_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 join TopMetal1 straps directly. Full-width Metal5 straps would stop the via
# stacks of the other net's rails beneath them, so Metal5 is used over the SRAMs only.
# TopMetal1 carries the block's supply pins, which the top's TopMetal2 grid lands on. Each strap's
# via stacks close Metal2 to Metal5 beneath it, and at a 60 um pitch they took the vertical tracks
# that global routing lacked beside the stack.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 120.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAMs' supply pins run upright on Metal4 along their pin edge, so Metal5 straps
# across the whole macro pick them up and hand them to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo {5.0 5.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
