# Placement picture of a level, and the outline of each spare module to draw on it
set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set def_file [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$build/$level/place.def"}]
set image [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "$build/$level/reports/spares_cells.png"}]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef [expr {[file exists $platform/$macro.lef] ? "$platform/$macro.lef" : "$kit/sg13g2_sram/lef/$macro.lef"}]
}
if {$level ne "itc_group"} {
  read_lef $build/itc_group/itc_group.lef
}
read_def $def_file

# Cells and macros only, over the die at a fixed scale, so that the modules' outlines can be
# drawn on the picture afterwards from the rectangles written beside it.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set left [expr {[$die xMin] / $micron}]
set top [expr {[$die yMax] / $micron}]
set resolution [expr {[$die dx] / $micron / 1600.0}]
file mkdir [file dirname $image]
save_image -area [list $left [expr {[$die yMin] / $micron}] [expr {[$die xMax] / $micron}] $top] -resolution $resolution \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} -display_option {Misc/Instances/Pins false} \
  $image

set modules {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> module]} continue
  set box [$inst getBBox]
  dict lappend modules $module [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set handle [open [file rootname $image].mvg w]
dict for {module boxes} $modules {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  puts $handle [format "rectangle %.0f,%.0f %.0f,%.0f" \
    [expr {($x0 / $micron - $left) / $resolution - 3}] [expr {($top - $y1 / $micron) / $resolution - 3}] \
    [expr {($x1 / $micron - $left) / $resolution + 3}] [expr {($top - $y0 / $micron) / $resolution + 3}]]
}
close $handle
puts "spare_image: [dict size $modules] modules outlined in [file rootname $image].mvg"
