set input_db $::env(RESULTS_DIR)/7_cts.odb
set timing_corners {slow fast}
set parasitics placement
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $results/reports

# SRAM pin access
# the M5 track over the pin column of an SRAM in R0 lies right on its 24 nm
# pins, where the router drops vias whose M4 enclosure reaches the supply
# stripes inside the macro. The strip over each pin column is blocked on M5, so
# that every pin is left on M4 as in the mirrored column
set dbu [$block getDbUnitsPerMicron]
set m5 [[$block getTech] findLayer M5]
set reach [expr {round(0.048 * $dbu)}]
set clearance [expr {round(0.024 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set low [expr {[$box xMin] - $clearance}]
    set high [expr {[$box xMin] + $reach}]
  } else {
    set low [expr {[$box xMax] - $reach}]
    set high [expr {[$box xMax] + $clearance}]
  }
  odb::dbObstruction_create $block $m5 $low [$box yMin] $high [$box yMax]
}

# revision partners
# each partner tie drives its bit net too until the finish stage opens it
# again, so that the router brings the net's metal over both tie pins
if {[info exists ::env(REVISION_VIAS)] && $::env(REVISION_VIAS) ne ""} {
  source [file join [file dirname [info script]] revision_vias.tcl]
  revision_join
}

# global route
# signals stay below the grid on M8 and M9
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global routes
global_route -start_incremental
repair_limits
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose -report_file_name $reports/route_placement.rpt
global_connect
check_supplies

# timing on global routes
estimate_parasitics -global_routing
set timing_report $reports/global_route_timing.rpt
report_design_area > $timing_report
foreach corner $timing_corners {
  set heading [open $timing_report a]
  puts $heading "\ncorner $corner"
  close $heading
  foreach side {max min} {
    report_checks -corner $corner -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
      -format end -digits 1 >> $timing_report
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# detailed route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/antenna.rpt

# the router's patches are lost in extraction, so the layout is saved first
write_db $results/8_route.odb
write_def $results/8_route.def

# extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/8_route.spef
