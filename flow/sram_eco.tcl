set input_db $::env(ECO_START_DB)
set timing_corners {slow fast}
set parasitics $::env(ECO_START_SPEF)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports

# hold into the SRAMs
# The constraints hold the SRAM's requirements to the kit's corner spread, so
# the paths into its data, address and enable pins need more hold than the
# start layout gives them. The repair may only add buffers on those paths, on
# the nets from each such pin back through its buffers to the first logic
# cell. Every cell of the start is held, because delay cells swapped in for the
# start's buffers drove their long wires over the slew limit (run 131).
set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
set sram_inputs {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni {rclk wclk}} {
    lappend sram_inputs $pin
  }
}
report_checks -path_delay min -corner fast -to $sram_inputs -group_path_count 5 -endpoint_path_count 1 \
  -format end > $reports/sram_hold_start.rpt

proc sram_hold_slack {} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -to $::sram_inputs -group_path_count 1 -endpoint_path_count 1] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {1e12 * $worst}]
}
puts [format "start: hold %.1f ps into the SRAMs, %.1f ps in all, setup %.1f ps" \
  [sram_hold_slack] [worst_slack -min] [worst_slack -max]]

set free_nets [dict create]
set free_cells [dict create]
foreach pin $sram_inputs {
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne "" && ![dict exists $free_nets [get_full_name $net]]} {
    dict set free_nets [get_full_name $net] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      break
    }
    dict set free_cells [get_full_name $cell] 1
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}
puts "[dict size $free_nets] nets and [dict size $free_cells] buffers on the paths into the SRAMs"

set held_before [dict create]
foreach inst [$block getInsts] {
  dict set held_before inst:[$inst getName] [$inst isDoNotTouch]
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  dict set held_before net:[$net getName] [$net isDoNotTouch]
  if {![dict exists $free_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# every cell of the start is locked where it stands, because the repair
# otherwise shifts neighbours by a site or two to make room for its buffers
remove_fillers
set placed_before [dict create]
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    dict set placed_before [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_timing -hold -hold_margin $::env(SRAM_ECO_HOLD_MARGIN) -skip_pin_swap

# a hold buffer may take over a long wire to the SRAM pins, so the limits are
# repaired after it, and the hold again after any buffer that this resized,
# until neither finds more to do
# The routed wires read up to 13% more slew at SS than the incremental global
# route's estimate did (run 128), and the sign-off's extraction up to 7% more
# than the stage's own (run 133), so the limits are repaired with a margin of 30%
proc repair_limits_with_margin {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 30 -cap_margin 30
  set_case_analysis 0 [get_ports scan_en]
}

for {set round 1} {$round <= 3} {incr round} {
  repair_limits_with_margin
  set limits [count_limit_violations]
  set hold [sram_hold_slack]
  puts [format "round %d: %d limit violations, hold %.1f ps into the SRAMs" $round $limits $hold]
  if {$limits == 0 && $hold >= $::env(SRAM_ECO_HOLD_MARGIN)} {
    break
  }
  repair_timing -hold -hold_margin $::env(SRAM_ECO_HOLD_MARGIN) -skip_pin_swap
}
puts "limit violations after the repair: [count_limit_violations]"

# the held nets and cells are released as they were
foreach inst [$block getInsts] {
  if {[dict exists $held_before inst:[$inst getName]]} {
    $inst setDoNotTouch [dict get $held_before inst:[$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[dict exists $held_before net:[$net getName]]} {
    $net setDoNotTouch [dict get $held_before net:[$net getName]]
  }
}

# only the new cells are placed
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "[llength $added] cells added"
join_regions
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]]} {
    $inst setPlacementStatus [dict get $placed_before [$inst getName]]
  }
}
check_placement -verbose -report_file_name $reports/sram_eco_placement.rpt

# the wires of every net with a new, resized or moved pin are taken out, so
# that the router connects them again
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
# revision bits
# each partner tie joins its bit net again while the router works, and its
# nets are routed anew, so that the metal of every bit reaches over both ties
# as the route stage leaves it; the partner is opened after the route, as in
# the finish stage
set revision_vias [expr {[info exists ::env(REVISION_VIAS)] && $::env(REVISION_VIAS) ne ""}]
if {$revision_vias} {
  source [file join [file dirname [info script]] revision_vias.tcl]
  revision_join
  dict for {bit tie} [revision_find] {
    set net [[revision_output $tie] getNet]
    dict set touched [$net getName] $net
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $touched] nets routed again"

# the pin columns are blocked on M5 while the router works, as in the route stage
source [file join [file dirname [info script]] sram_strips.tcl]
add_sram_pin_strips $block
global_route -end_incremental -congestion_report_file $reports/sram_eco_congestion.rpt
global_connect
check_supplies
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/sram_eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/sram_eco_antenna.rpt
remove_sram_pin_strips $block
if {$revision_vias} {
  revision_open $reports/revision_vias.rpt
}

# fill and final checks, as the finish stage
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies
check_placement -verbose -report_file_name $reports/final_placement.rpt
check_power_grid -net VDD -error_file $reports/final_grid_VDD.rpt
check_power_grid -net VSS -error_file $reports/final_grid_VSS.rpt
drt::check_drc -output_file $reports/final_drc.rpt
set markers [regexp -all -line {^violation type} [read [set drc [open $reports/final_drc.rpt]]]]
close $drc
puts "router violations after fill: $markers"
if {$markers > 0} {
  error "$markers router violations after fill, see $reports/final_drc.rpt"
}
check_antennas -report_file $reports/final_antenna.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
set limits [count_limit_violations]
puts "limit violations on the routed wires: $limits"
if {$limits > 0} {
  error "$limits slew, capacitance or fanout violations on the routed wires"
}
report_checks -path_delay min -corner fast -to $sram_inputs -group_path_count 5 -endpoint_path_count 1 \
  -format end > $reports/sram_hold_final.rpt
puts [format "final: hold %.1f ps into the SRAMs, %.1f ps in all, setup %.1f ps" \
  [sram_hold_slack] [worst_slack -min] [worst_slack -max]]
report_design_area

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/final.v
write_sdc $results/final.sdc
