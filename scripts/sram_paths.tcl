# worst setup and hold of the SRAMs' read paths (from their clock pins) and
# write paths (into their other inputs), and of the whole design, at one corner
# and mode of a routed layout on the sign-off's parasitics
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
if {[llength $srams] != 4} {
  error "[llength $srams] SRAMs found, 4 expected"
}
set sram_clocks {}
set sram_inputs {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] in {rclk wclk}} {
    lappend sram_clocks $pin
  } else {
    lappend sram_inputs $pin
  }
}

# in the kit's time unit, ps
proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "no path $args"
  }
  return [list [format %.1f [expr {1e12 * [$worst slack]}]] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}

set out [open $::env(PATHS_OUTPUT) w]
foreach {check delay} {setup max hold min} {
  puts $out [join [list $check "SRAM read" {*}[worst_path $delay -from $sram_clocks]] \t]
  puts $out [join [list $check "SRAM write" {*}[worst_path $delay -to $sram_inputs]] \t]
  puts $out [join [list $check "design" {*}[worst_path $delay]] \t]
}
close $out
