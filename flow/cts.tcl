set input_db $::env(RESULTS_DIR)/6_stitch.odb
set timing_corners {slow fast}
set parasitics placement
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $results/reports

# regions
# the units keep their cells inside their regions, but the buffers of the trees
# and of the repairs belong to no unit and would have to stand outside every
# exclusive region, far from their loads
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
}

# port buffers
# every port that switches gets a buffer of its own, so that the outside sees
# one known load and driver
buffer_ports -inputs -outputs
join_regions
detailed_placement

# scan wires and scan enable
# stitching hung a scan input on every flop output, some of them far from it,
# and scan_en reaches every scan flop and clock gate, so both get buffers here
repair_limits

# clock trees
# the SRAM clock pins stay on the clock net, where the tree builder gives each
# its own leaf of the register tree, balanced with the flops. The clock gates
# may grow for the loads behind them, and return to dont_use afterwards
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]
unset_dont_use $::env(CTS_GATE_CELLS)
set spare_leaves [expr {[info exists ::env(SPARE_CLOCK_LEAF)] && $::env(SPARE_CLOCK_LEAF) eq "traced"}]
if {$spare_leaves} {
  source [file join [file dirname [info script]] spares.tcl]
  spare_flops_clock 1
}
# the tree builder keeps the cells that it adds out of every region, and the
# tiled plan leaves it only the seams, so the regions are lifted while it
# works and put back with their groups after it
set lifted {}
if {$::env(REGION_FILL) eq "tiled"} {
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend lifted [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getRegionType]]
    odb::dbRegion_destroy $region
  }
}
set skew_bound [expr {[info exists ::env(CTS_MAX_SKEW)] ? [list -max_skew $::env(CTS_MAX_SKEW)] : {}}]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$skew_bound
set_dont_use $::env(CTS_GATE_CELLS)
foreach entry $lifted {
  lassign $entry name lx ly ux uy type
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $lx $ly $ux $uy
  $region setRegionType $type
  $region addGroup [$block findGroup $name]
}
if {$spare_leaves} {
  spare_flops_keep
}

report_cts -out_file $reports/cts.rpt
estimate_parasitics -placement
report_check_types -max_slew -violators -digits 1 > $reports/cts_clock_slew.rpt

# tree balance
# axi_clk reaches only the AXI strip, so its tree is far shorter than that of
# clk. Buffers at its pin delay it to the mean arrival of clk, because both
# clocks come from one source and are timed as synchronous
set ::clock_tree_built 1
source $::env(SDC_FILE)
set dbu [$block getDbUnitsPerMicron]

proc pin_location {port depth} {
  set pin_box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {double([$pin_box xCenter]) / $::dbu}] [expr {double([$pin_box yMin]) / $::dbu - $depth}]]
}

proc balance_clocks {} {
  set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  set delay_buffers 0
  while {$lag > $::env(CTS_BALANCE_TOLERANCE)} {
    set buffer [insert_buffer -net axi_clk -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -location [pin_location axi_clk 2.0] -buffer_name axi_clk_delay -net_name axi_clk_delay]
    estimate_parasitics -placement
    set next [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
    if {-$next > $lag} {
      remove_buffers $buffer
      estimate_parasitics -placement
      break
    }
    set_dont_touch $buffer
    incr delay_buffers
    set lag $next
  }
  puts [format "axi_clk delayed by %d buffers, %.1f ps behind clk at the slow corner" \
    $delay_buffers $lag]
}

# clock pin buffer
# the root of a tree stands at the middle of its sinks, which the tiled plan
# keeps free of cells, so the root lands far from the pin and the port's own
# drive leaves it slow. A buffer at the pin drives that wire
if {[info exists ::env(CLOCK_PIN_BUFFER)] && $::env(CLOCK_PIN_BUFFER) ne ""} {
  set_dont_touch [insert_buffer -net clk -buffer_cell $::env(CLOCK_PIN_BUFFER) \
    -location [pin_location clk 1.0] -buffer_name clk_pin_buffer -net_name clk_pin]
  estimate_parasitics -placement
}

# the tiled plan balances the trees once the stage's repairs and legalization
# have moved their cells, so that the balance is taken on the tree that the
# route stage gets
set tiled [expr {$::env(REGION_FILL) eq "tiled"}]
if {!$tiled} {
  balance_clocks
}

# timing repair
# the constraints are read again, so that the port budgets count from the
# tree's mean arrival
source $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffer_removal
estimate_parasitics -placement

# power recovery
# cells on paths with slack are made smaller or given a higher threshold, down
# to a margin that the wires of the route will take
if {[info exists ::env(RECOVER_POWER)]} {
  repair_timing -recover_power $::env(RECOVER_POWER) -setup_margin $::env(RECOVER_POWER_MARGIN)
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
join_regions
detailed_placement
check_placement -verbose -report_file_name $reports/cts_placement.rpt

# spare clock buffers on leaves
# they join the tree after its repairs, which their small load would only
# have disturbed, and the route and ECO stages time them
if {[info exists ::env(SPARE_CLOCK_LEAF)] && $::env(SPARE_CLOCK_LEAF) in {1 traced}} {
  source [file join [file dirname [info script]] spares.tcl]
  spare_clock_connect
  if {$spare_leaves} {
    spare_flops_clock 0
  }
  spare_check $reports/spares_cts.rst 1
}

if {$tiled} {
  balance_clocks
  join_regions
  detailed_placement
}

# supplies of the new cells
global_connect
check_supplies
check_power_grid -net VDD -error_file $reports/cts_grid_VDD.rpt
check_power_grid -net VSS -error_file $reports/cts_grid_VSS.rpt

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_design_area

write_db $results/7_cts.odb
write_def $results/7_cts.def
