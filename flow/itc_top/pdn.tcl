source flow/itc_top/setup.tcl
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
# Metal1 rails join TopMetal1 straps directly, and TopMetal2 crosses the whole die. The
# straps stop at the groups, whose own TopMetal1 grid lies below the top's TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 10.0 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 50.0 -offset 33.0 -extend_to_boundary

# SOUTH STRIP
# The strip's TopMetal1 straps stop below the groups' halo, under the first main pair. With
# only a ground strap over them the strip drew its supply along the rails from the channels,
# 23 mV at the die's corners, so a narrow pair of its own feeds both nets there.
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 2.0 -pitch 50.0 -offset 3.0 -number_of_straps 1 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# GROUPS
# Only vias: the TopMetal2 straps land on the groups' TopMetal1 supply pins.
define_pdn_grid -name group -macro -cells $group_master -grid_over_boundary
add_pdn_connect -grid group -layers {TopMetal1 TopMetal2}

# CONTEXT MEMORIES
# Their supply pins run upright on Metal4 along the pin edge. Metal5 straps across the
# memory pick them up and hand them to the TopMetal1 straps above.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_.*} -halo {5.0 5.0} -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
