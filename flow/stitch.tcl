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

# groups of one clock leaf
# the flops behind one clock gate, or on the clock net itself, share a branch
# of the tree and so arrive close together. A chain runs through the flops of
# a group one after another, so that hold repair is needed only on the few
# links from one group into the next
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nearest flop of a list to a point
proc nearest {point insts} {
  set best ""
  set best_distance 0
  foreach inst $insts {
    set gap [distance $point $::where($inst)]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  return $best
}

# path through one group, from the flop nearest to the point, each next flop
# the nearest one left
proc group_path {point insts} {
  set path {}
  set left $insts
  while {[llength $left] > 0} {
    set next [nearest $point $left]
    lappend path $next
    set point $::where($next)
    set index [lsearch -exact $left $next]
    set left [lreplace $left $index $index]
  }
  return $path
}

set groups [dict create]
dict for {clock members} $flops {
  foreach inst $members {
    set ::where($inst) [location $inst]
    set ::clock_of($inst) $clock
    dict lappend groups $clock [[[$inst findITerm CLK] getNet] getName] $inst
  }
}

# crossing of the clocks
# with balanced chains the axi_clk flops close the last chain, and its one
# crossing from clk links the nearest pair of an axi_clk flop and a clk flop
# behind a clock gate. The tree of axi_clk is delayed to the mean arrival of
# the clk registers, nearly all of which are gated, while the flops on the
# clk net itself arrive early and would need hold buffers on the link. Both
# paths start there, and the path of clk is walked backwards
set balanced [expr {[info exists ::env(SCAN_BALANCE)] && [string is true -strict $::env(SCAN_BALANCE)]}]
if {$balanced} {
  set root_net [[$block findBTerm clk] getNet]
  set gated {}
  foreach inst [dict get $flops clk] {
    if {[[$inst findITerm CLK] getNet] ne $root_net} {
      lappend gated $inst
    }
  }
  if {$gated eq {}} {
    set gated [dict get $flops clk]
  }
  set crossing {}
  foreach inst [dict get $flops axi_clk] {
    set partner [nearest $::where($inst) $gated]
    set gap [distance $::where($inst) $::where($partner)]
    if {$crossing eq {} || $gap < [lindex $crossing 2]} {
      set crossing [list $partner $inst $gap]
    }
  }
  lassign $crossing clk_end axi_start
  puts "crossing from [$clk_end getName] to [$axi_start getName],\
    [format %.2f [um [lindex $crossing 2]]] um apart"
}

# order of the groups
# each clock's path starts at the south edge below its first group and goes on
# to the group whose nearest flop lies closest to the end of the last one
set chains_of_clock [dict create]
foreach clock {clk axi_clk} {
  set leaves [dict create]
  foreach {net inst} [dict get $groups $clock] {
    dict lappend leaves $net $inst
  }
  set point [list [expr {[[$block getDieArea] xMin]}] [expr {[[$block getDieArea] yMin]}]]
  if {$balanced} {
    set point $::where([expr {$clock eq "clk" ? $clk_end : $axi_start}])
  }
  set order {}
  while {[dict size $leaves] > 0} {
    set best_net ""
    set best_distance 0
    dict for {net members} $leaves {
      set gap [distance $point $::where([nearest $point $members])]
      if {$best_net eq "" || $gap < $best_distance} {
        set best_net $net
        set best_distance $gap
      }
    }
    set path [group_path $point [dict get $leaves $best_net]]
    lappend order {*}$path
    set point $::where([lindex $path end])
    dict unset leaves $best_net
  }
  puts "$clock: [llength $order] flops in [llength [lsort -unique [dict keys [dict get $groups $clock]]]] clock groups"
  dict set chains_of_clock $clock $order
}

# chains per clock
# each clock gets chains in proportion to its flops, at least one, and its
# path is cut into chains of equal length
set total [expr {[llength [dict get $flops clk]] + [llength [dict get $flops axi_clk]]}]
set axi_chains [expr {max(1, round($chain_count * [llength [dict get $flops axi_clk]] / double($total)))}]
set chains_of [dict create clk [expr {$chain_count - $axi_chains}] axi_clk $axi_chains]

# balanced chains
# one path through all flops is cut into chains whose lengths differ by one
# flop at most
set chains {}
if {$balanced} {
  set path [concat [lreverse [dict get $chains_of_clock clk]] [dict get $chains_of_clock axi_clk]]
  set size [llength $path]
  for {set part 0} {$part < $chain_count} {incr part} {
    set chain [lrange $path [expr {$part * $size / $chain_count}] \
      [expr {($part + 1) * $size / $chain_count - 1}]]
    if {[lindex $chain end] eq $first_stage} {
      set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
    }
    set clocks {}
    foreach inst $chain {
      if {$::clock_of($inst) ni $clocks} {
        lappend clocks $::clock_of($inst)
      }
    }
    lappend chains [list [join $clocks ,] $chain]
  }
} else {
  foreach clock {clk axi_clk} {
    set members [dict get $chains_of_clock $clock]
    set count [dict get $chains_of $clock]
    set size [llength $members]
    for {set part 0} {$part < $count} {incr part} {
      set low [expr {$part * $size / $count}]
      set high [expr {($part + 1) * $size / $count - 1}]
      set chain [lrange $members $low $high]
      if {[lindex $chain end] eq $first_stage} {
        set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
      }
      lappend chains [list $clock $chain]
    }
  }
}

# links between groups
set links 0
foreach entry $chains {
  set chain [lindex $entry 1]
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set from [[[lindex $chain [expr {$index - 1}]] findITerm CLK] getNet]
    set to [[[lindex $chain $index] findITerm CLK] getNet]
    if {$from ne $to} {
      incr links
    }
  }
}
puts "$links links between clock groups"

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
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV|TIE|HB)} [[$driver getMaster] getName]]} {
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
if {$balanced} {
  puts $report "balanced within 1 flop"
}
close $report

# spare cells
set spares [expr {[info exists ::env(BASE_SPARES)] && [string is true -strict $::env(BASE_SPARES)]}]
if {$spares} {
  source [file join [file dirname [info script]] spares.tcl]
  spare_place
}
join_regions
detailed_placement

# revision ties
if {[info exists ::env(REVISION_TIES)] && $::env(REVISION_TIES) ne ""} {
  source [file join [file dirname [info script]] revision_ties.tcl]
  revision_pair [revision_find]
}

# spare table
if {$spares} {
  spare_check $results/reports/spares.rst
}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1

write_db $results/6_stitch.odb
write_def $results/6_stitch.def
write_verilog $results/6_stitch.v
