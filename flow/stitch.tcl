set input_db $::env(RESULTS_DIR)/5_place.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc um {value} {
  return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

# clock of each flop
proc clock_port {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && ([$iterm isClocked] || [[$iterm getMTerm] getName] in {A CLK})} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk axi_clk}} {
    error "[$inst getName] is clocked from '$port', not from clk or axi_clk"
  }
  dict lappend flops $port $inst
}

# the first stage of the reset synchronizer samples rst_n itself, so no chain may
# end on it and show its value at a scan output
set first_stage ""
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    set first_stage [$iterm getInst]
  }
}

# chains per clock
# each clock gets chains in proportion to its flops, at least one, so that the
# longest chain is as short as the split by clock allows
set total [expr {[llength [dict get $flops clk]] + [llength [dict get $flops axi_clk]]}]
set axi_chains [expr {max(1, round($chain_count * [llength [dict get $flops axi_clk]] / double($total)))}]
set chains_of [dict create clk [expr {$chain_count - $axi_chains}] axi_clk $axi_chains]

# order by location
# the flops of a clock are cut into vertical strips of equal count, one a chain
# a chain climbs the west half of its strip and comes back down the east half,
# so that it starts and ends near the scan pins on the south edge

set chains {}
foreach clock {clk axi_clk} {
  set members [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} [dict get $flops $clock]]
  set count [dict get $chains_of $clock]
  set size [llength $members]
  for {set strip 0} {$strip < $count} {incr strip} {
    set low [expr {$strip * $size / $count}]
    set high [expr {($strip + 1) * $size / $count - 1}]
    set part [lrange $members $low $high]
    set middle [expr {[llength $part] / 2}]
    set by_height {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}}
    set up [lsort -command $by_height [lrange $part 0 [expr {$middle - 1}]]]
    set down [lsort -decreasing -command $by_height [lrange $part $middle end]]
    set chain [concat $up $down]
    if {[lindex $chain end] eq $first_stage} {
      set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
    }
    lappend chains [list $clock $chain]
  }
}

# stitching
# synthesis tied each scan output low, and that tie goes
proc port_net {name} {
  set term [$::block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $term connect $net
  }
  return $net
}

# dead ties and buffers
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set report [open $results/reports/scan_chains.rpt w]
puts $report [format "%-6s %-8s %6s  %s" chain clock length "first and last flop"]
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set previous [port_net scan_in\[$index\]]
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set out_term [$block findBTerm scan_out\[$index\]]
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    $out_term disconnect
    remove_unloaded $old_net
  }
  $out_term connect $previous
  puts $report [format "%-6d %-8s %6d  %s %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1

write_db $results/6_stitch.odb
write_def $results/6_stitch.def
write_verilog $results/6_stitch.v
