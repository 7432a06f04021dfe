set input_db $::env(REPORT_DB)
set timing_corners $::env(REPORT_CORNER)
set parasitics $::env(REPORT_PARASITICS)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set corner $timing_corners
set report_file $results/reports/$::env(REPORT_NAME)_$corner.rpt
set report [open $report_file w]

proc section {title} {
  puts $::report "\n$title"
}

proc print {text} {
  puts $::report $text
}

proc capture {command} {
  with_output_to_variable text $command
  puts $::report [string trimright $text]
}

proc format_ps {value} {
  return [format %.1f $value]
}

# summary
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set summary [format "%s %s: setup WNS %s TNS %s, hold WNS %s TNS %s, cells %d, cell area %.1f um2" \
  $::env(REPORT_NAME) $corner [format_ps $setup_wns] [format_ps $setup_tns] \
  [format_ps $hold_wns] [format_ps $hold_tns] $cells $cell_area]
puts $summary
print $summary
capture report_design_area

# setup and hold
section "setup"
capture {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1}
capture {report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1}
section "hold"
capture {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1}
capture {report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1}

# limits
section "slew, capacitance and fanout"
# the scan enable's nets are judged too, with its case taken off
unset_case_analysis [get_ports scan_en]
capture {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
foreach kind {max_slew max_capacitance max_fanout} {
  with_output_to_variable text [list report_check_types -$kind -violators]
  print "$kind violations: [regexp -all -line {VIOLATED} $text]"
}
set_case_analysis 0 [get_ports scan_en]

# clock trees
# a register's arrival is taken midway between its early and late arrival, and
# clock gates and SRAMs are listed apart from the registers of the tree
section "clock trees"
capture {report_clock_latency -digits 1}
capture {report_clock_skew -setup -digits 1}
capture {report_clock_skew -hold -digits 1}

set arrival [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  # spare flops have their clocks tied low
  if {[get_property $pin clocks] eq ""} {
    continue
  }
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  dict set arrival $clock [get_full_name $pin] $middle
}

set means [dict create]
dict for {clock pins} $arrival {
  set times [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  print [format "%-8s registers %5d  arrival mean %s  min %s  max %s  spread %s" $clock \
    [llength $times] [format_ps $mean] [format_ps [tcl::mathfunc::min {*}$times]] \
    [format_ps [tcl::mathfunc::max {*}$times]] \
    [format_ps [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]]
}
puts [format "clock arrival: clk %s, axi_clk %s" [format_ps [dict get $means clk]] \
  [format_ps [dict get $means axi_clk]]]

foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "name =~ *clk"] {
  set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  print [format "SRAM %-50s arrival %s" [get_full_name $pin] [format_ps $middle]]
}

set gate_arrival [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"] {
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  dict lappend gate_arrival $clock $middle
}
dict for {clock times} $gate_arrival {
  print [format "%-8s clock gates %3d  arrival min %s  max %s  against the registers' mean %s" \
    $clock [llength $times] [format_ps [tcl::mathfunc::min {*}$times]] \
    [format_ps [tcl::mathfunc::max {*}$times]] [format_ps [dict get $means $clock]]]
}

# port registers
# each register that an input port feeds or that feeds an output port, with
# its distance from the mean arrival of its clock
set port_registers [dict create]
foreach port [get_ports -filter "direction == input"] {
  if {[get_name $port] in {clk axi_clk scan_en rst_n}} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] [get_name $port]
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] [get_name $port]
    }
  }
}
set offsets {}
dict for {name port} $port_registers {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq ""} {
    continue
  }
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  if {![dict exists $arrival $clock [get_full_name $pin]]} {
    continue
  }
  set offset [expr {[dict get $arrival $clock [get_full_name $pin]] - [dict get $means $clock]}]
  lappend offsets [list $offset $name $port $clock]
}
set offsets [lsort -real -decreasing -command {apply {{a b} {
  expr {abs([lindex $a 0]) < abs([lindex $b 0]) ? -1 : abs([lindex $a 0]) > abs([lindex $b 0])}
}}} $offsets]
set worst [lindex $offsets 0]
set port_summary [format "port registers %d, farthest from the mean %s ps (%s, port %s)" \
  [llength $offsets] [format_ps [lindex $worst 0]] [lindex $worst 1] [lindex $worst 2]]
puts $port_summary
print $port_summary
foreach entry [lrange $offsets 0 19] {
  lassign $entry offset name port clock
  print [format "  %8s  %-8s %-60s %s" [format_ps $offset] $clock $name $port]
}

# clock slew
set slews {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set pin [get_pins [$iterm getName]]
      lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set register_slews {}
foreach pin [all_registers -clock_pins] {
  lappend register_slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set register_slews [lsort -real -decreasing -index 0 $register_slews]
set slew_summary [format "largest clock slew %s ps at a register (%s), %s ps in the tree (%s)" \
  [format_ps [lindex $register_slews 0 0]] [lindex $register_slews 0 1] \
  [format_ps [lindex $slews 0 0]] [lindex $slews 0 1]]
puts $slew_summary
print $slew_summary
foreach entry [lrange $slews 0 19] {
  print [format "  %8s  %s" [format_ps [lindex $entry 0]] [lindex $entry 1]]
}

close $report
