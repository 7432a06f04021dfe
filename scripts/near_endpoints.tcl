# setup endpoints of a routed layout near zero slack at one corner, timed on
# the parasitics that the sign-off extracted
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

with_output_to_variable listing {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(PATHS_SLACK_MAX) -format end -digits 1
}
with_output_to_variable worst {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
}
set output [open $::env(PATHS_OUTPUT) w]
puts $output "endpoints within $::env(PATHS_SLACK_MAX) ps of zero slack"
puts $output $listing
puts $output "the ten worst endpoints of each clock"
puts $output $worst
close $output
set count [regexp -all -line {^\S+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(MET\)|\(VIOLATED\)} $listing]
puts "endpoints under $::env(PATHS_SLACK_MAX) ps: $count, worst [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps"
