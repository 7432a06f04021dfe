# spare flops
# a spare flop has its clock tied low, so that it stays off the clock trees
# until a change in metal puts it to use. The setup script stops on any
# register without a clock, and is told about the spare flops by name here.
# Every other unclocked register still stops it
set spare_clock_pins {^\s+spare_\S+_flop/CLK$}

rename check_setup check_setup_without_allowance
proc check_setup {args} {
  uplevel 1 [list check_setup_without_allowance {*}$args]
  set redirect [lsearch -regexp $args {^>>?$}]
  if {$redirect < 0} {
    error "check_setup must write to a file for the allowance of the spare flops"
  }
  set path [lindex $args [expr {$redirect + 1}]]
  set file [open $path]
  set lines [split [read $file] \n]
  close $file

  set kept {}
  set index 0
  while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    incr index
    if {![regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
      lappend kept $line
      continue
    }
    set pins {}
    while {$index < [llength $lines] && [regexp {^\s+\S} [lindex $lines $index]]} {
      if {![regexp $::spare_clock_pins [lindex $lines $index]]} {
        lappend pins [lindex $lines $index]
      }
      incr index
    }
    if {[llength $pins] > 0} {
      lappend kept "Warning: There are [llength $pins] unclocked register/latch pins." {*}$pins
    }
  }
  set file [open $path w]
  puts -nonewline $file [join $kept \n]
  close $file
}
