# the spare groups of a layout are spoiled as misplaced_spares.tcl describes,
# and the report of the spares must refuse them
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
remove_fillers
source eco/spares.tcl
detailed_placement
source tests/cases/misplaced_spares.tcl
if {[catch {spare_report $::env(SPARE_WORK)/bad_table.rst} message]} {
  puts "refused: $message"
} else {
  puts "the spare report passed a spoiled layout"
  exit 1
}
