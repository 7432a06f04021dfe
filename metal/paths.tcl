# setup paths of a routed layout at one corner from given parasitics, timed as
# the sign-off times them: cells first, then the layout, the parasitics and
# the constraints
foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

set format {-format full_clock_expanded -fields {input_pin net cap slew} -digits 4 -no_line_splits}

# the paths within a margin, or the same paths by their pins in another layout
if {[info exists ::env(PATHS_THROUGH)]} {
  set listing [open $::env(PATHS_THROUGH)]
  set output [open $::env(PATHS_OUTPUT) w]
  close $output
  foreach line [split [string trim [read $listing]] \n] {
    set through {}
    foreach pin [lrange $line 1 end-1] {
      lappend through -through [get_pins $pin]
    }
    report_checks -path_delay max -from [get_pins [lindex $line 0]] {*}$through \
      -to [get_pins [lindex $line end]] {*}$format >> $::env(PATHS_OUTPUT)
  }
  close $listing
} else {
  report_checks -path_delay max -group_path_count 10000 -endpoint_path_count 10 \
    -slack_max $::env(PATHS_SLACK_MAX) {*}$format > $::env(PATHS_OUTPUT)
}
