set input_db $::env(RESULTS_DIR)/9_eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $results/reports

# pin access strips
# the M5 obstructions over the SRAM pin columns only guided the router
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] ne "NULL"
      && [[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# revision partners
# the eco stage routed last, so each partner tie now leaves its bit net and
# loses its V1, while the metal above stays for a later change
if {[info exists ::env(REVISION_VIAS)] && $::env(REVISION_VIAS) ne ""} {
  source [file join [file dirname [info script]] revision_vias.tcl]
  revision_open $reports/revision_vias.rpt
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies

# final checks
# the router's own checker runs again over the filled rows, because decap
# cells added after routing can come too close to wires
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
report_design_area

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/final.v
write_sdc $results/final.sdc
