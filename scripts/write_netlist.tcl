# NETLIST FROM A DATABASE
# The stage's database as Verilog, where asked also with supply pins, and where asked its
# parasitics estimated from placement.
read_db $::env(CHECK_ODB)
write_verilog $::env(CHECK_NETLIST)
if {[info exists ::env(CHECK_SUPPLY_NETLIST)]} {
  write_verilog -include_pwr_gnd $::env(CHECK_SUPPLY_NETLIST)
}

if {[info exists ::env(CHECK_SPEF_DIR)]} {
  foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
  }
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set macros [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]]
  set cell_suffix {slow 1p08V_125C fast 1p32V_m40C}
  set macro_suffix {slow 1p08V_125C fast 1p32V_m55C}
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_[dict get $cell_suffix $corner].lib
    foreach macro $macros {
      set view $kit/sg13g2_sram/lib/${macro}_${corner}_[dict get $macro_suffix $corner].lib
      if {[file exists $view]} {
        read_liberty -corner $corner $view
      } elseif {[info exists ::env(CHECK_BLOCK_VIEWS)]} {
        read_liberty -corner $corner $::env(CHECK_BLOCK_VIEWS)/${macro}_$corner.lib
      }
    }
  }
  set_wire_values
  file mkdir $::env(CHECK_SPEF_DIR)
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF_DIR)/estimate.spef
}
