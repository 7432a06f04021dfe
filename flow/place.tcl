set input_db $::env(RESULTS_DIR)/4_pdn.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $results/reports

# revision ties
# the tie cells of the revision field are held, so that no repair merges them
# or removes one
if {[info exists ::env(REVISION_TIES)] && $::env(REVISION_TIES) ne ""} {
  source [file join [file dirname [info script]] revision_ties.tcl]
  dict for {bit tie} [revision_find] {
    $tie setDoNotTouch 1
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# global placement
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# repair and legalization
estimate_parasitics -placement
repair_limits
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffer_removal
join_regions
detailed_placement
check_placement -verbose -report_file_name $reports/placement.rpt

# supplies of the new cells
global_connect
check_supplies
check_power_grid -net VDD -error_file $reports/grid_VDD.rpt
check_power_grid -net VSS -error_file $reports/grid_VSS.rpt

# placed timing
estimate_parasitics -placement
set timing_report $reports/place_timing.rpt
report_design_area > $timing_report
report_worst_slack -max -digits 1 >> $timing_report
report_tns -max -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing_report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

write_db $results/5_place.odb
write_def $results/5_place.def
