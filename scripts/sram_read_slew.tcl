# the SRAMs' read paths with the transition at the first cells after the read
# data scaled by a factor, as the SRAM's delay factor would scale its output
# transition: worst slack before and after, and the first cells' inputs
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach library $::env(SLEW_LIBS) {
  read_liberty $library
}
read_def $::env(SLEW_DEF)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)

set factor $::env(SLEW_FACTOR)
set delay $::env(SLEW_DELAY)
set side [expr {$delay eq "max" ? "-max" : "-min"}]
set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
if {[llength $srams] != 4} {
  error "[llength $srams] SRAMs found, 4 expected"
}
set sram_clocks [get_pins -of_objects $srams -filter "lib_pin_name == rclk"]

proc worst_read {} {
  set worst ""
  foreach path [find_timing_paths -path_delay $::delay -from $::sram_clocks -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "no read path from the SRAMs"
  }
  return $worst
}

set out [open $::env(SLEW_OUTPUT) w]
set before [worst_read]
puts $out [format "before: %.1f ps, %s -> %s" [expr {1e12 * [$before slack]}] \
  [get_full_name [get_property $before startpoint]] [get_full_name [get_property $before endpoint]]]

# the first cells: every load of a read data output that is read
set first {}
foreach pin [get_pins -of_objects $srams -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend first $load
  }
}
if {[llength $first] == 0} {
  error "the SRAMs' read data reach no cell"
}
set cells [dict create]
set widest 0
foreach load $first {
  set rise [get_property $load [expr {$delay eq "max" ? "slew_max_rise" : "slew_min_rise"}]]
  set fall [get_property $load [expr {$delay eq "max" ? "slew_max_fall" : "slew_min_fall"}]]
  dict incr cells [get_property [get_cells -of_objects $load] ref_name]
  set widest [expr {max($widest, $rise, $fall)}]
  set_assigned_transition -rise $side [expr {$factor * $rise}] $load
  set_assigned_transition -fall $side [expr {$factor * $fall}] $load
}
puts $out [format "first cells: %d inputs, widest transition %.1f ps, scaled by %s to %.1f ps" \
  [llength $first] $widest $factor [expr {$factor * $widest}]]
puts $out "cells: [lsort -stride 2 -index 1 -integer -decreasing $cells]"

set after [worst_read]
puts $out [format "after: %.1f ps, %s -> %s" [expr {1e12 * [$after slack]}] \
  [get_full_name [get_property $after startpoint]] [get_full_name [get_property $after endpoint]]]
close $out

report_checks -path_delay $delay -from $sram_clocks -fields {slew capacitance} -digits 1
