# scan chain report of a changed database
# the report of the start gains each new flop of a change in the chain that
# its scan output reaches
proc scan_successor {net} {
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        return [list port $chain]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB|INV)} [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return {}
}

proc chain_of {inst} {
  for {set step 0} {$step < 100000} {incr step} {
    set next [scan_successor [[$inst findITerm QN] getNet]]
    if {$next eq ""} {
      error "the chain through [$inst getName] reaches no scan output"
    }
    lassign $next kind value
    if {$kind eq "port"} {
      return $value
    }
    set inst $value
  }
  error "the chain through [$inst getName] does not end"
}

proc write_chain_report {start_report links output} {
  set chain_report [open $start_report]
  set chain_lines [split [string trimright [read $chain_report]] \n]
  close $chain_report
  set lengths [dict create]
  foreach link $links {
    dict incr lengths [chain_of [find_inst [lindex $link 0]]]
  }
  set chain_report [open $output w]
  puts $chain_report [lindex $chain_lines 0]
  foreach line [lrange $chain_lines 1 end] {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> chain clock length first last]} {
      if {[dict exists $lengths $chain]} {
        set length [expr {$length + [dict get $lengths $chain]}]
      }
      puts $chain_report [format "%-6d %-8s %6d  %s %s" $chain $clock $length $first $last]
    } else {
      error "unparsed line of the chain report: $line"
    }
  }
  close $chain_report
}
