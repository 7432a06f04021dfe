set input_db $::env(RESULTS_DIR)/8_route.odb
set timing_corners {slow fast}
set parasitics $::env(RESULTS_DIR)/8_route.spef
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $results/reports

# clock slew
# the tree is built on estimated wires, and on extracted ones a few of its nets
# come close to the slew limit of the clock paths at the slow corner. The
# driver of each tree net whose slowest pin is over the aim grows by one size
set buffer_sizes $::env(ECO_CLOCK_BUFFERS)
set gate_sizes $::env(ECO_CLOCK_GATES)

proc larger_cell {master} {
  foreach sizes [list $::buffer_sizes $::gate_sizes] {
    set index [lsearch -exact $sizes $master]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      return [lindex $sizes [expr {$index + 1}]]
    }
  }
  if {[regexp {^ICGx1_} $master]} {
    return [lindex $::gate_sizes 0]
  }
  return ""
}

proc slow_tree_drivers {aim} {
  set slow {}
  set pending [concat [get_nets -of_objects [get_ports clk]] [get_nets -of_objects [get_ports axi_clk]]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set worst 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|ICG)} [get_property $cell ref_name]] && [get_property $pin name] in {A CLK}} {
        lappend pending {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$worst > $aim && [llength $driver] == 1} {
      lappend slow [get_cells -of_objects $driver]
    }
  }
  return $slow
}

# nets that the route stage left with router violations are routed again in
# the first pass
set drc_nets {}
set route_drc [open $reports/route_drc.rpt]
foreach line [split [read $route_drc] \n] {
  if {[string match *srcs:* $line]} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend drc_nets $name
    }
  }
}
close $route_drc
set drc_nets [lsort -unique $drc_nets]
puts "[llength $drc_nets] nets with router violations from the route stage"

# passes
# a pass grows the slow tree drivers, repairs what the extracted wires miss and
# routes the touched nets again. The nets routed again can come out longer, so
# a second pass judges them on their own extraction
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  set clock_resized 0
  for {set round 0} {$round < 3} {incr round} {
    set grown 0
    foreach cell [slow_tree_drivers $::env(ECO_CLOCK_SLEW)] {
      set larger [larger_cell [get_property $cell ref_name]]
      if {$larger ne ""} {
        replace_cell $cell $larger
        incr grown
      }
    }
    if {$grown == 0} {
      break
    }
    incr clock_resized $grown
  }
  set clock_left [slow_tree_drivers $::env(ECO_CLOCK_SLEW)]
  puts [format "pass %d, clock slew: %d tree drivers grown, %d nets still over %s ps" \
    $pass $clock_resized [llength $clock_left] $::env(ECO_CLOCK_SLEW)]
  foreach cell $clock_left {
    puts "  [get_full_name $cell] [get_property $cell ref_name]"
  }

  # misses on extracted wires
  set setup_slack [worst_slack -max]
  set hold_slack [worst_slack -min]
  set limits [count_limit_violations]
  puts [format "pass %d, before repair: setup %.1f ps, hold %.1f ps, %d limit violations" \
    $pass $setup_slack $hold_slack $limits]
  if {$clock_resized == 0 && $setup_slack >= 0 && $hold_slack >= $::env(ECO_HOLD_MARGIN) && $limits == 0
      && [llength $drc_nets] == 0} {
    break
  }

  global_route -start_incremental
  repair_limits
  repair_timing -setup -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  join_regions
  detailed_placement
  check_placement -verbose -report_file_name $reports/eco_placement.rpt

  # the wires of every net whose pins were added, resized or moved are taken
  # out, so that the router connects them again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $drc_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  set drc_nets {}
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "pass $pass rewires [dict size $touched] nets"

  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  global_connect
  check_supplies
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  check_antennas -report_file $reports/eco_antenna.rpt
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # the timer keeps the parasitics that it has read until a SPEF is read
  # again, so the next pass sees the new wires only through a written copy
  if {[info exists ::env(ECO_SPEF_RELOAD)] && [string is true -strict $::env(ECO_SPEF_RELOAD)]} {
    write_spef $results/9_eco_pass.spef
    read_spef $results/9_eco_pass.spef
  }
}

write_db $results/9_eco.odb
write_def $results/9_eco.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/9_eco.spef

set clock_left [slow_tree_drivers $::env(ECO_CLOCK_SLEW)]
puts [format "after the ECO: %d tree nets over %s ps" [llength $clock_left] $::env(ECO_CLOCK_SLEW)]
foreach cell $clock_left {
  puts "  [get_full_name $cell] [get_property $cell ref_name]"
}
