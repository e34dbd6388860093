# Spare cells of a finished layout, for a metal-only ECO: instance, cell, lower-left corner,
# orientation, whether an ECO has used it, the net on each input and, for a used cell, the net
# that it drives with the pins on it.
read_db $::env(SPARE_ODB)
source scripts/spare_use.tcl
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc plain {name} {
  string map {\\ ""} $name
}

set rows {}
set used {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend inputs "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [plain [$net getName]]}]"
  }
  set driven [spare_loads $inst]
  set use free
  set drives -
  if {[llength [spare_inputs_moved $inst]] || [llength $driven]} {
    set use used
    set drives [join [lmap entry $driven {
      lassign $entry net loads
      expr {[llength $loads] ? "[plain $net]>[plain [join $loads ,]]" : "[plain $net]>open"}
    }] ";"]
    dict set used [$inst getName] [[$inst getMaster] getName]
  }
  lappend rows [list [$inst getName] [[$inst getMaster] getName] [expr {$x / $micron}] [expr {$y / $micron}] \
    [$inst getOrient] [$inst getPlacementStatus] $use [expr {[llength $inputs] ? [join [lsort $inputs] ,] : "-"}] $drives]
}
if {![llength $rows]} {
  error "spare_table: no spare_* instance in $::env(SPARE_ODB)"
}

# USED LIST
# Where the ECO's own list is given (SPARES_USED), the layout must use exactly the cells it names.
set checked ""
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set handle [open $::env(SPARES_USED)]
  set listed {}
  foreach line [split [read $handle] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} continue
    dict set listed {*}[lrange $fields 0 1]
  }
  close $handle
  set differences {}
  dict for {name master} $listed {
    if {![dict exists $used $name] || [dict get $used $name] ne $master} {
      lappend differences "$name $master listed, not used"
    }
  }
  dict for {name master} $used {
    if {![dict exists $listed $name]} {
      lappend differences "$name $master used, not listed"
    }
  }
  if {[llength $differences]} {
    error "spare_table: the layout and $::env(SPARES_USED) differ: [join $differences {; }]"
  }
  set checked ", as listed in $::env(SPARES_USED)"
}

set handle [open $::env(SPARE_TABLE) w]
puts $handle [format "# %d spare cells of %s, %d used and %d free%s, written by scripts/spare_table.tcl" \
  [llength $rows] [$block getName] [dict size $used] [expr {[llength $rows] - [dict size $used]}] $checked]
puts $handle "# A used cell drives NET>PIN,PIN (a tie cell lists only the pins outside its own module)."
puts $handle [format "%-20s %-16s %10s %10s %6s %-6s %-4s %s %s" instance cell x_um y_um orient status use inputs drives]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $handle [format "%-20s %-16s %10.2f %10.2f %6s %-6s %-4s %s %s" {*}$row]
}
close $handle
puts "spare_table: [llength $rows] spare cells, [dict size $used] used, written to $::env(SPARE_TABLE)"
