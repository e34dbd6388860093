# Spare cells of a finished layout, for a metal-only ECO: instance, cell, lower-left corner and
# orientation, and the tie net that holds each input.
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend inputs "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
  }
  lappend rows [list [$inst getName] [[$inst getMaster] getName] [expr {$x / $micron}] [expr {$y / $micron}] \
    [$inst getOrient] [$inst getPlacementStatus] [join [lsort $inputs] ,]]
}
if {![llength $rows]} {
  error "spare_table: no spare_* instance in $::env(SPARE_ODB)"
}

set handle [open $::env(SPARE_TABLE) w]
puts $handle [format "# %d spare cells of %s, written by scripts/spare_table.tcl" [llength $rows] [$block getName]]
puts $handle [format "%-20s %-16s %10s %10s %6s %-6s %s" instance cell x_um y_um orient status inputs]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $handle [format "%-20s %-16s %10.2f %10.2f %6s %-6s %s" {*}$row]
}
close $handle
puts "spare_table: [llength $rows] spare cells written to $::env(SPARE_TABLE)"
