# Picture of a saved stage, from its DEF

set platform $::env(PLATFORM_DIR)
set def_file [expr {[info exists ::env(FLOW_DEF)] ? $::env(FLOW_DEF) : "$::env(FLOW_RESULTS)/3_place.def"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $def_file

save_image -width 1800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
