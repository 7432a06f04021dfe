if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
# The tester drives both clock pins with the same 5 ns shift clock, so both
# clocks share one period and one waveform.
set shift_period 5000

# the core period of the speed grade, for the bound on rst_n
set clk_period 941.176
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}
create_clock -name clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name axi_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is held high in shift mode so that every scan flop loads its scan
# input and every clock gate is open through its test enable
set_case_analysis 1 [get_ports scan_en]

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

# scan chains
set core_edge [at_mean_arrival clk]
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -max [expr {0.50 * $shift_period}] $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -max [expr {0.50 * $shift_period}] $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# functional ports keep their share of the period
set west_inputs [get_ports {raw_s1[*] raw_s2[*] raw_valid[*]}]
set_input_delay {*}$core_edge -max [expr {0.40 * $shift_period}] $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs

set east_inputs [get_ports {err_data[*] err_valid[*]}]
set_input_delay {*}$core_edge -max [expr {0.65 * $shift_period}] $east_inputs
set_input_delay {*}$core_edge -min 0 $east_inputs

set east_outputs [get_ports {smp_data[*] smp_valid[*]}]
set_output_delay {*}$core_edge -max [expr {0.65 * $shift_period}] $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs

set axi_edge [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
set_input_delay {*}$axi_edge -max [expr {0.50 * $shift_period}] $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs

set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_edge -max [expr {0.50 * $shift_period}] $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# core reset
set reset_input [get_ports rst_n]

# rst_n is asynchronous at the pin and reaches only the first flop of the
# reset synchronizer, so its wire gets the same bound as in function mode
set_max_delay -ignore_clock_latency -from $reset_input $clk_period

# the synchronizer's first flop may go metastable, so rst_n has no hold check
set_false_path -hold -from $reset_input
