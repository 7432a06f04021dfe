set platform $::env(PLATFORM_DIR)

# typical corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(POWER_SPEF)

set cells [get_cells *]
set flops {}
foreach cell $cells {
  if {[string match "SDF*" [get_property $cell ref_name]]} {
    lappend flops $cell
  }
}
set flop_data_pins {}
foreach cell $flops {
  foreach pin [get_pins -of_objects $cell] {
    if {![string match */CLK [get_full_name $pin]]} {
      lappend flop_data_pins $pin
    }
  }
}
puts "FLOPS [llength $flops] DATA PINS [llength $flop_data_pins]"

# every instance's power in each window, then again with the flops' data pins
# still, which leaves the flops' internal power of their clock pins alone
set table [open $::env(POWER_TABLE) w]
foreach load $::env(POWER_LOADS) {
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY_DIR)/${load}_pins.saif
  foreach cell $cells {
    puts $table "$load [get_full_name $cell] [get_property $cell ref_name] [sta::instance_power $cell [sta::cmd_scene]]"
  }
  puts "POWER $load [sta::design_power [sta::cmd_scene]]"
  set_power_activity -pins $flop_data_pins -activity 0 -duty 0.5
  foreach cell $flops {
    puts $table "$load/clock [get_full_name $cell] [get_property $cell ref_name] [sta::instance_power $cell [sta::cmd_scene]]"
  }
  unset_power_activity -pins $flop_data_pins
}
close $table
