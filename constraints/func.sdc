if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
# a speed grade sets its own core period in ps through CLK_PERIOD
set clk_period 941.176
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]

# axi_clk is written as exactly twice clk so that the timer aligns every second
# clk edge with an axi_clk edge. Both clocks are timed together and get no groups.
set axi_period [expr {2 * $clk_period}]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is held low in function mode so that the scan muxes and the test
# enables of the clock gates pass the functional data and enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical timing view, so its delays get twice the cells'
# derate. A release that holds the SRAM to the kit's corner spread sets its own
# factors on the delays and on the setup and hold requirements, which hold at
# every corner.
set sram_late 1.10
set sram_early 0.90
if {[info exists ::env(SRAM_DELAY_LATE)]} {
  set sram_late $::env(SRAM_DELAY_LATE)
  set sram_early $::env(SRAM_DELAY_EARLY)
}
set_timing_derate -early -cell_delay $sram_early [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay $sram_late [get_lib_cells */fakeregfile_128x64]

# the timer scales a setup requirement by the late factor and a hold
# requirement by the early one
if {[info exists ::env(SRAM_SETUP)]} {
  set_timing_derate -late -cell_check $::env(SRAM_SETUP) [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -early -cell_check $::env(SRAM_HOLD) [get_lib_cells */fakeregfile_128x64]
}

source /opt/signoff/sdc.tcl

# west data
set core_edge [at_mean_arrival clk]
set west_inputs [get_ports {raw_s1[*] raw_s2[*] raw_valid[*]}]
set_input_delay {*}$core_edge -max [expr {0.40 * $clk_period}] $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs

# east data
set east_inputs [get_ports {err_data[*] err_valid[*]}]
set_input_delay {*}$core_edge -max [expr {0.65 * $clk_period}] $east_inputs
set_input_delay {*}$core_edge -min 0 $east_inputs

set east_outputs [get_ports {smp_data[*] smp_valid[*]}]
set_output_delay {*}$core_edge -max [expr {0.65 * $clk_period}] $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs

# axi4-lite slave and its reset
set axi_edge [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
set_input_delay {*}$axi_edge -max [expr {0.50 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs

set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_edge -max [expr {0.50 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# scan chains, idle in function mode but timed so that the ports stay constrained
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -max [expr {0.50 * $clk_period}] $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -max [expr {0.50 * $clk_period}] $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# core reset
set reset_input [get_ports rst_n]

# rst_n is asynchronous at the pin and reaches only the first flop of the
# reset synchronizer, so its wire is bounded to one clk period from the pin
set_max_delay -ignore_clock_latency -from $reset_input $clk_period

# the synchronizer's first flop may go metastable, so rst_n has no hold check
set_false_path -hold -from $reset_input
