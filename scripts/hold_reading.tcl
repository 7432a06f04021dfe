# worst hold at the fast corner and setup at the slow one of a routed
# database, read as a flow stage reads it: the corners of HOLD_CORNERS in one
# session, and the SPEF of HOLD_SPEF once or, with SPEF_BY_CORNER, for each
set input_db $::env(HOLD_DB)
set timing_corners $::env(HOLD_CORNERS)
set parasitics $::env(HOLD_SPEF)
set ::clock_tree_built 1
source flow/setup.tcl

set out [open $::env(HOLD_OUTPUT) w]
foreach corner $timing_corners {
  foreach {check delay} {setup max hold min} {
    set path ""
    foreach candidate [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
      if {$path eq "" || [$candidate slack] < [$path slack]} {
        set path $candidate
      }
    }
    set line [format "%s %s %.1f ps %s -> %s" $corner $check [expr {1e12 * [$path slack]}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $out $line
  }
}
close $out

# the worst hold path at the fast corner, cell by cell
set fast [lindex $timing_corners end]
report_checks -corner $fast -path_delay min -fields {capacitance slew} -digits 4 > $::env(HOLD_OUTPUT).path
