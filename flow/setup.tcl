set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# technology and cells
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_VT_TAGS) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
  }
}

# slow corner
foreach vt $::env(ASAP7_VT_TAGS) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

if {![info exists input_db]} {
  foreach netlist $::env(SYNTH_NETLIST_FILES) {
    read_verilog $netlist
  }
  link_design $::env(DESIGN_NAME)
}

# constraints
# an SDC command whose query matches nothing only warns, so the read is captured
# and any miss stops the stage before a wrong constraint can pass unnoticed
tee -variable sdc_log -quiet [list read_sdc $::env(SDC_FILE)]
set sdc_misses [regexp -all -line -inline {^.* not found.*$} $sdc_log]
if {[llength $sdc_misses] > 0} {
  puts [join $sdc_misses \n]
  error "[llength $sdc_misses] constraint lines of $::env(SDC_FILE) match nothing"
}

# an endpoint counts as unconstrained only if it has no setup check, because a
# pin that is cut from hold alone on purpose (the reset synchronizer) is listed
# by the timer as well
set checks_report $results/reports/timing_checks.rpt
file mkdir [file dirname $checks_report]
check_setup -verbose -no_clock -loops -generated_clocks > $checks_report
check_setup -verbose -unconstrained_endpoints >> $checks_report
set report [open $checks_report]
set checks_text [read $report]
close $report
set unconstrained {}
set other_warnings 0
set listing_endpoints 0
foreach line [split $checks_text \n] {
  if {[regexp {^Warning:.*unconstrained endpoint} $line]} {
    set listing_endpoints 1
  } elseif {[regexp {^Warning:} $line]} {
    set listing_endpoints 0
    incr other_warnings
  } elseif {$listing_endpoints && [regexp {^\s+(\S+)$} $line -> name]} {
    set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    if {[get_property $object slack_max] eq "INF"} {
      lappend unconstrained $name
    }
  }
}
if {$other_warnings > 0 || [llength $unconstrained] > 0} {
  puts $checks_text
  error "timing checks are missing: [llength $unconstrained] endpoints without a setup\
    check ([lrange $unconstrained 0 9]) and $other_warnings other warnings, see $checks_report"
}

# wire parasitics
source $platform/setRC.tcl
# the platform gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE_CELLS)

if {![info exists input_db]} {
  write_db $results/1_setup.odb
}
