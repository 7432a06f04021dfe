set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# slow corner, LVT first
set libs $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# the sram's view is in ns and pF, so it must come after the cells that set ps and fF
read_liberty $libs/fakeregfile_128x64.lib

# wires as the layout estimates them
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# cells
# Scan replaces every flop with its SDFH twin after the floorplan, so only
# DFFHQN flops of one flavour are allowed. Clock gates come from the RTL alone.
set dont_use {
  SDF* DHL* DLL*
  DFFHQx4* DFFLQ* DFFASRHQN*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
}
# the smallest sizes stay out unless a release lets them in
if {[info exists ::env(SYNTH_SMALL_CELLS)] && $::env(SYNTH_SMALL_CELLS) ne ""} {
  lappend dont_use {*}$::env(SYNTH_SMALL_CELLS)
} else {
  lappend dont_use *x1p*_ASAP7* *xp*_ASAP7*
}
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# design
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$::env(SYNTH_OPTIONS) {*}$::env(SYNTH_FILES)

set_reset_inputs {rst_n axi_rst_n}

# registers stay as written, so that the rtl check pairs every one by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules keep their names for the floorplan's regions, while logic is
# still optimised across their borders.
set_keep_hierarchy -all -min_size 400 -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates stay as instantiated, also where the enable is constant
set gates [get_cells -hierarchical *u_icg]
puts "clock gates kept: [llength $gates]"
set_dont_touch $gates

# the revision ties stay one per bit, for a change in metal alone
set ties [get_cells -quiet -hierarchical *u_revision*u_tie]
puts "revision ties kept: [llength $ties]"
if {[llength $ties] > 0} {
  set_dont_touch $ties
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 -digits 1 > $out/paths.txt
report_wns -digits 1 > $out/slack.txt
report_tns -digits 1 >> $out/slack.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record -flat $out/registers.tsv

# counts
set cells [get_cells *]
set buffers 0
set ties 0
set flops 0
set clock_gates 0
set macros 0
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match TIE* $master]} {
    incr ties
  } elseif {[string match DFF* $master] || [string match SDF* $master]} {
    incr flops
  } elseif {[string match ICG* $master]} {
    incr clock_gates
  } elseif {[get_property $cell is_macro]} {
    incr macros
  }
}
set report [open $out/counts.txt w]
puts $report "cells [llength $cells]"
puts $report "logic_cells [expr {[llength $cells] - $buffers - $ties}]"
puts $report "buffers $buffers"
puts $report "flops $flops"
puts $report "clock_gates $clock_gates"
puts $report "macros $macros"
puts $report "worst_setup_slack_ps [format %.1f [worst_slack -max]]"
close $report
