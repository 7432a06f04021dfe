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
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)
set_dont_use $::env(CTS_GATE_CELLS)

report_cts -out_file $reports/cts.rpt
estimate_parasitics -placement
report_check_types -max_slew -violators -digits 1 > $reports/cts_clock_slew.rpt

# tree balance
# axi_clk reaches only the AXI strip, so its tree is far shorter than that of
# clk. Buffers at its pin delay it to the mean arrival of clk, because both
# clocks come from one source and are timed as synchronous
set ::clock_tree_built 1
source $::env(SDC_FILE)
set pin_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set delay_location [list [expr {double([$pin_box xCenter]) / $dbu}] \
  [expr {double([$pin_box yMin]) / $dbu - 2.0}]]
set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
set delay_buffers 0
while {$lag > $::env(CTS_BALANCE_TOLERANCE)} {
  set buffer [insert_buffer -net axi_clk -buffer_cell $::env(CTS_DELAY_BUFFER) \
    -location $delay_location -buffer_name axi_clk_delay -net_name axi_clk_delay]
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
detailed_placement
check_placement -verbose -report_file_name $reports/cts_placement.rpt

# spare clock buffers on leaves
# they join the tree after its repairs, which their small load would only
# have disturbed, and the route and ECO stages time them
if {[info exists ::env(SPARE_CLOCK_LEAF)] && [string is true -strict $::env(SPARE_CLOCK_LEAF)]} {
  source [file join [file dirname [info script]] spares.tcl]
  spare_clock_connect
  spare_check $reports/spares_cts.rst 1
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
