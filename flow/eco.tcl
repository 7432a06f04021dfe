set input_db $::env(RESULTS_DIR)/8_route.odb
set timing_corners {slow fast}
set parasitics $::env(RESULTS_DIR)/8_route.spef
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $results/reports

# misses on extracted wires
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set limits 0
foreach kind {max_slew max_capacitance max_fanout} {
  with_output_to_variable text [list report_check_types -$kind -violators]
  incr limits [regexp -all -line {VIOLATED} $text]
}
puts [format "before the ECO: setup %.1f ps, hold %.1f ps, %d limit violations" \
  $setup_slack $hold_slack $limits]

if {$setup_slack < 0 || $hold_slack < $::env(ECO_HOLD_MARGIN) || $limits > 0} {
  # cells as they stand, to find the nets that the repairs touch
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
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
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "the ECO rewires [dict size $touched] nets"

  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  global_connect
  check_supplies
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  check_antennas -report_file $reports/eco_antenna.rpt
}

write_db $results/9_eco.odb
write_def $results/9_eco.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/9_eco.spef
