# Picture of a level's layout from its DEF
set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set def_file [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$build/$level/finish.def"}]
set image [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "$build/$level/reports/layout.png"}]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef [expr {[file exists $platform/$macro.lef] ? "$platform/$macro.lef" : "$kit/sg13g2_sram/lef/$macro.lef"}]
}
# The group's abstract, for the top
if {$level ne "itc_group"} {
  read_lef $build/itc_group/itc_group.lef
}
read_def $def_file

# Cells and macros with the signal routes, without the supply grid or the pin markers
file mkdir [file dirname $image]
save_image -width 2400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} -display_option {Layers/Metal1 false} \
  $image
