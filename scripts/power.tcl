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

set ::clock_tree_built [expr {$::env(POWER_SPEF) ne ""}]
read_sdc $::env(SDC_FILE)

# wire parasitics
# the placed design has no extraction yet, so its wires are estimated
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# activity of each load
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
foreach load $::env(POWER_LOADS) {
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY_DIR)/${load}_pins.saif
  set total [lindex [sta::design_power [sta::cmd_scene]] 3]
  set macro 0.0
  foreach cell $macros {
    set macro [expr {$macro + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  puts "POWER $load total $total macro $macro"
  report_power
}
