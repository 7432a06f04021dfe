set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# the supply mesh would hide the cells, so only the regions are drawn over them
# a routed layout is drawn without its regions, which would cover the wires
set regions [expr {[info exists ::env(PICTURE_REGIONS)] ? $::env(PICTURE_REGIONS) : "true"}]
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Misc/Regions $regions] -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_FILE)
