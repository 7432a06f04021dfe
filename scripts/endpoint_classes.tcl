# worst path of every endpoint under a slack bound, setup and hold, at one
# corner and mode of a routed layout, on the sign-off's parasitics, or of a
# placed one with ideal clocks on the wires that the placement estimates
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
set placed [expr {$::env(PATHS_SPEF) eq "placement"}]
if {$placed} {
  source $platform/setRC.tcl
} else {
  read_spef $::env(PATHS_SPEF)
}
set ::clock_tree_built [expr {!$placed}]
read_sdc $::env(PATHS_SDC)
if {$placed} {
  estimate_parasitics -placement
}

# in the kit's time unit, ps
set bound $::env(PATHS_SLACK_MAX)
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $bound -format json > $::env(PATHS_OUTPUT).$check.json
  puts "$check: worst [format %.1f [expr {1e12 * [sta::worst_slack_cmd $delay]}]] ps"
}

# the SRAMs' read paths, from their clock pins, and write paths, into their
# other inputs, whatever their slack
set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
set sram_clocks {}
set sram_inputs {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] in {rclk wclk}} {
    lappend sram_clocks $pin
  } else {
    lappend sram_inputs $pin
  }
}
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -from $sram_clocks -group_path_count 10 -endpoint_path_count 1 \
    -format json > $::env(PATHS_OUTPUT).sram_read.$check.json
  report_checks -path_delay $delay -to $sram_inputs -group_path_count 10 -endpoint_path_count 1 \
    -format json > $::env(PATHS_OUTPUT).sram_write.$check.json
}
