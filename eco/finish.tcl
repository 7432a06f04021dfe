set input_db $::env(FINISH_INPUT_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] allowances.tcl]
source [file join [file dirname [info script]] .. flow setup.tcl]

set block [ord::get_db_block]
set reports $results/reports

# final checks
# the router's own checker looks at the routed rows once more, since a patch
# routes its nets among cells and fill that were already there
check_placement -verbose -report_file_name $reports/final_placement.rpt
check_power_grid -net VDD -error_file $reports/final_grid_VDD.rpt
check_power_grid -net VSS -error_file $reports/final_grid_VSS.rpt
drt::check_drc -output_file $reports/final_drc.rpt
set markers [regexp -all -line {^violation type} [read [set drc [open $reports/final_drc.rpt]]]]
close $drc
puts "router violations: $markers"
if {$markers > 0} {
  error "$markers router violations, see $reports/final_drc.rpt"
}
check_antennas -report_file $reports/final_antenna.rpt
report_design_area

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/final.v
write_sdc $results/final.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
