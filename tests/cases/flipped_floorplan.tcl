set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(BAD_INPUT)
set block [ord::get_db_block]

# one SRAM flipped upside down in place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set corner [list [$box xMin] [$box yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation {*}$corner
    break
  }
}

# the die one grid step wider
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
  [expr {[$die xMax] + round(0.432 * [$block getDbUnitsPerMicron])}] [$die yMax]]

# one west input moved to the north edge
set die [$block getDieArea]
set x [expr {double([$die xMin] + [$die dx] / 4) / [$block getDbUnitsPerMicron]}]
set y [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name {raw_valid[0]} -layer M5 -location [list $x $y] -force_to_die_boundary

write_def $::env(BAD_OUTPUT)
