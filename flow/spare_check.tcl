read_db $::env(SPARE_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] spares.tcl]
set revision [expr {[info exists ::env(REVISION_TIES)] && $::env(REVISION_TIES) ne ""}]
if {$revision} {
  source [file join [file dirname [info script]] revision_ties.tcl]
}

# a self-test spoils the layout first
if {[info exists ::env(SPARE_SPOIL)]} {
  source $::env(SPARE_SPOIL)
}

# spare clock buffers on leaves
set clock_leaf [expr {[info exists ::env(SPARE_CLOCK_LEAF)] && $::env(SPARE_CLOCK_LEAF) in {1 traced}}]

set failed 0
if {[catch {spare_check $::env(SPARE_TABLE) $clock_leaf} message]} {
  puts "FAIL $message"
  set failed 1
}
if {$revision && [catch revision_check message]} {
  puts "FAIL $message"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "SPARES PASS"
