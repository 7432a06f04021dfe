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

# corners
# stages time at the slow corner unless they name others in timing_corners
# before sourcing this file. The SRAM has only a typical view, which serves
# every corner under the derate of the constraints
if {![info exists timing_corners]} {
  set timing_corners slow
}
set corner_tags {slow SS typical TT fast FF}
define_corners {*}$timing_corners
foreach corner $timing_corners {
  set tag [dict get $corner_tags $corner]
  foreach vt $::env(ASAP7_VT_TAGS) {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner \
        [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*] 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach macro $::env(MACRO_NAMES) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

if {![info exists input_db]} {
  foreach netlist $::env(SYNTH_NETLIST_FILES) {
    read_verilog $netlist
  }
  link_design $::env(DESIGN_NAME)
}

# wire parasitics
source $platform/setRC.tcl
# the platform gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE_CELLS)

# a stage that names its parasitics gets them ahead of the constraints, so
# that the port budgets are measured from the tree as it will be timed
if {[info exists parasitics]} {
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {[info exists ::env(SPEF_BY_CORNER)] && [string is true -strict $::env(SPEF_BY_CORNER)]} {
    # the hold reading compares this with the single read below
    foreach corner $timing_corners {
      read_spef -corner $corner $parasitics
    }
  } else {
    read_spef $parasitics
  }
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
# spare flops of the base layer have their clocks tied low
if {[info exists ::env(BASE_SPARES)] && [string is true -strict $::env(BASE_SPARES)]
    && [info commands check_setup_without_allowance] eq ""} {
  source [file join [file dirname [info script]] .. eco allowances.tcl]
}

set checks_report $results/reports/timing_checks.rpt
file mkdir [file dirname $checks_report]
check_setup -verbose -no_clock -loops -generated_clocks > $checks_report
check_setup -verbose -unconstrained_endpoints >> $checks_report
set report [open $checks_report]
set checks_text [read $report]
close $report

# an input that drives nothing (the byte offset of the AXI addresses) has no
# path at all once its delay refers to a clock pin of the tree
proc drives_nothing {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    return 0
  }
  set net [$term getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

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
    if {[get_property $object slack_max] eq "INF" && ![drives_nothing $name]} {
      lappend unconstrained $name
    }
  }
}
if {$other_warnings > 0 || [llength $unconstrained] > 0} {
  puts $checks_text
  error "timing checks are missing: [llength $unconstrained] endpoints without a setup\
    check ([lrange $unconstrained 0 9]) and $other_warnings other warnings, see $checks_report"
}

# slew, load and fanout repair
# in function mode scan_en is held at 0, and the timer gives a constant net no
# slew, so its buffer tree would never be judged. The case is taken off for the
# repair and put back after it
proc repair_limits {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

proc count_limit_violations {} {
  unset_case_analysis [get_ports scan_en]
  set count 0
  foreach kind {max_slew max_capacitance max_fanout} {
    with_output_to_variable text [list report_check_types -$kind -violators]
    incr count [regexp -all -line {VIOLATED} $text]
  }
  set_case_analysis 0 [get_ports scan_en]
  return $count
}

# supply pins
# stages that add cells join them to the supplies and stop on any pin left open
proc check_supplies {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating [$iterm getName]
      }
    }
  }
  if {[llength $floating] > 0} {
    error "[llength $floating] supply pins are unconnected, such as [lrange $floating 0 9]"
  }
}

# regions of new cells
# cells that the repairs and the trees add belong to no unit. The tiled plan
# leaves little core outside the regions, so ahead of each legalization every
# such cell that stands in a region joins it, and the others stay in the seams
proc nearest_region {x y} {
  set block [ord::get_db_block]
  set best {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list [$block findGroup [$region getName]] $distance]
      }
    }
  }
  return $best
}

proc join_regions {} {
  if {![info exists ::env(REGION_FILL)] || $::env(REGION_FILL) ne "tiled"} {
    return
  }
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {[$inst getGroup] ne "NULL" || ![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}
        || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    lassign [nearest_region {*}[$inst getLocation]] group distance
    if {$distance == 0} {
      $group addInst $inst
      incr joined
    }
  }
  puts "$joined new cells joined the regions where they stand"
}

if {![info exists input_db]} {
  write_db $results/1_setup.odb
}
