set input_db $::env(METAL_START_DB)
set timing_corners {slow fast}
set parasitics $::env(METAL_START_SPEF)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. eco allowances.tcl]
source [file join [file dirname [info script]] .. flow setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $results/reports

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the layout"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name is not in the layout"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# distance from a place to the nearest pin of a net
proc net_distance {net place} {
  set best Inf
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [distance [centre [$iterm getInst]] $place])}]
  }
  return $best
}

# start state: every cell and every wire of release 1.1 stays, but for the
# wires of the nets that the change touches
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the router reroutes what changes from here on. The global route keeps the
# touched nets on the lowest layers, so that the masks above stay as they
# are, while the detailed router keeps every layer, since it routes anew any
# net with wire above its top layer
set top_layer $::env(METAL_TOP_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $::env(MIN_ROUTING_LAYER)-$top_layer
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set hold [expr {[info exists ::env(METAL_HOLD)] && $::env(METAL_HOLD)}]
set touched [dict create]
set lost [dict create]
set gained [dict create]
set used [dict create]
set taps {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# the spare cells and their tie nets are held against optimization, which
# also holds them against an edit, so the hold is lifted for the edit alone
proc with_hold_lifted {objects script} {
  set held {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $script
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    dict lappend ::lost [$old getName] "[$inst getName] $pin"
  }
  with_hold_lifted [list $inst $old $net] {
    $iterm disconnect
    $iterm connect $net
  }
  dict lappend ::gained [$net getName] "[$inst getName] $pin"
  touch $net
  if {[string match spare_* [$inst getName]]} {
    dict set ::used [$inst getName] 1
  }
}

# drive strength of the cell that drives a net, from its name
proc net_drive {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[regexp {x(\d+)(p(\d+))?} [[[$iterm getInst] getMaster] getName] -> whole -> fraction]} {
        return [expr {$whole + ($fraction eq "" ? 0 : 0.5)}]
      }
    }
  }
  return 1
}

# worst setup slack of the paths through the driver of a net
proc net_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set paths [find_timing_paths -through [get_pins $name] -path_delay max -group_path_count 1]
      if {[llength $paths] == 0} {
        return Inf
      }
      return [get_property [lindex $paths 0] slack]
    }
  }
  return Inf
}

# of the nets that carry one function, the least critical near the cell: a
# branch of a buffered tree rather than the input of a critical sink. A tap
# slows its driver by roughly 8 ps over the drive strength at the slow corner
# (times in ps, the unit of the kit's libraries),
# which is taken off the slack of each candidate
set tap_reach [expr {15 * $dbu}]
set tap_cost 8.0

proc choose_net {names inst} {
  set place [centre $inst]
  set nearest Inf
  set candidates {}
  foreach name $names {
    set net [find_net $name]
    set reach [net_distance $net $place]
    lappend candidates [list $net $reach]
    set nearest [expr {min($nearest, $reach)}]
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate net reach
    if {$reach > $nearest + $::tap_reach} {
      continue
    }
    set slack [expr {[net_slack $net] - $::tap_cost / [net_drive $net]}]
    if {$best eq "" || $slack > [lindex $best 1] + 1e-12 ||
        (abs($slack - [lindex $best 1]) <= 1e-12 && $reach < [lindex $best 2])} {
      set best [list $net $slack $reach]
    }
  }
  if {[llength $names] > 1 || ![string match metal_* [lindex $names 0]] && ![string match spare_*_lo [lindex $names 0]]} {
    lappend ::taps [list [$inst getName] [[lindex $best 0] getName] [lindex $best 1] [um [lindex $best 2]] [llength $names]]
  }
  return [lindex $best 0]
}

proc metal_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name is already in the layout"
  }
  odb::dbNet_create $::block $name
}

proc metal_connect {name pin names} {
  set inst [find_inst $name]
  if {![string match spare_* $name]} {
    error "$name is not a spare cell"
  }
  connect $inst $pin [choose_net $names $inst]
}

# a pin that takes the net of another pin of the same cell
proc metal_join {name pin other} {
  set inst [find_inst $name]
  set net [[$inst findITerm $other] getNet]
  if {$net eq "NULL"} {
    error "$name/$other has no net to join"
  }
  connect $inst $pin $net
}

set registers {}

proc metal_register {name register} {
  lappend ::registers [list $name $register]
}

set rewired {}

proc metal_rewire {name pin net_name} {
  connect [find_inst $name] $pin [find_net $net_name]
  lappend ::rewired "$name/$pin"
}

source $::env(METAL_COMMANDS)

# clocks of the new registers
# each takes the nearest leaf of the clk tree that clocks flops and no clock
# gate: it must load at every edge, and a leaf of clock gates comes about
# 90 ps before the flops' clocks, which the register would lose from its cycle
proc flop_leaf {net} {
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        return 0
      }
      if {[string match SDFH* $master]} {
        incr flops
      }
    }
  }
  return [expr {$flops > 0}]
}

# a new sink makes its leaf's edge later, which takes setup slack from the
# paths that the leaf's flops launch and hold slack from those that they
# capture, so a leaf near the worst of either is left alone, and a leaf takes
# few new sinks
set leaf_setup_floor 35
set link_cost 1.5
set leaf_hold_floor 12
# a clock branch on the lowest layers delays its leaf more, and the timer
# of this stage reads hold about 6 ps above the sign-off's
if {$hold} {
  set leaf_hold_floor 15
}
set leaf_reach [expr {30 * $dbu}]
set leaf_sinks_most 2
set leaf_sinks [dict create]

proc leaf_slacks {net} {
  set setup Inf
  set hold Inf
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set cell [get_cells [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]]
    set paths [find_timing_paths -from $cell -path_delay max -group_path_count 1]
    if {[llength $paths] > 0} {
      set setup [expr {min($setup, [get_property [lindex $paths 0] slack])}]
    }
    # with the untouched wires held (METAL_HOLD), hold is read at each
    # corner, since a clock branch on the lowest layers delays a leaf more
    foreach corner [expr {$::hold ? $::timing_corners : [list ""]}] {
      set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
      set paths [find_timing_paths -to $cell -path_delay min -group_path_count 1 {*}$options]
      if {[llength $paths] > 0} {
        set hold [expr {min($hold, [get_property [lindex $paths 0] slack])}]
      }
    }
  }
  return [list $setup $hold]
}

proc ungated_clock_net {place} {
  foreach {reach_limit strict} [list $::leaf_reach 1 [expr {2 * $::leaf_reach}] 1 [expr {2 * $::leaf_reach}] 0] {
    set best ""
    foreach net [$::block getNets] {
      if {![regexp {^clknet_leaf_\d+_clk$} [$net getName]] || ![flop_leaf $net]} {
        continue
      }
      if {[dict exists $::leaf_sinks [$net getName]] && [dict get $::leaf_sinks [$net getName]] >= $::leaf_sinks_most} {
        continue
      }
      set reach [net_distance $net $place]
      if {$reach > $reach_limit} {
        continue
      }
      lassign [leaf_slacks $net] setup hold
      if {$strict && ($setup < $::leaf_setup_floor || $hold < $::leaf_hold_floor)} {
        continue
      }
      if {$best eq "" || $reach < [lindex $best 1]} {
        set best [list $net $reach]
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# the clock port that a clock pin hangs from, through the tree's buffers and gates
proc clock_root {iterm} {
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# scan: the register joins the chain at the nearest link of its clock leaf: a
# flop whose scan input comes straight from a flop on the same leaf, so that
# the shift path between them sees no skew
proc nearest_link {place clock} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set link [[$inst findITerm SI] getNet]
    if {$link eq "NULL"} {
      continue
    }
    set from_flop 0
    foreach iterm [$link getITerms] {
      set source [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match SDFH* [[$source getMaster] getName]] &&
          [[$source findITerm CLK] getNet] eq $clock} {
        set from_flop 1
      }
    }
    if {!$from_flop} {
      continue
    }
    # with the untouched wires held, the new flop's scan input hangs on the
    # link by a branch on the lowest layers, which the link's driver must
    # afford in its functional paths: about 1.5 ps for each um of branch
    if {$::hold && [net_slack $link] - $::link_cost * [net_distance $link $place] / $::dbu < $::leaf_setup_floor} {
      continue
    }
    set reach [distance [centre $inst] $place]
    if {($best eq "" || $reach < [lindex $best 1]) && [clock_root [$inst findITerm CLK]] eq "clk"} {
      set best [list $inst $reach]
    }
  }
  return $best
}

# with the untouched wires held, hold on the scan inputs counts too: the
# sign-off times them in the functional mode, where scan_en is held at 0
if {$hold} {
  unset_case_analysis [get_ports scan_en]
}

set enable_nets {}
if {$hold} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      set net [[$inst findITerm SE] getNet]
      if {$net ne "NULL" && [lsearch -exact $enable_nets $net] < 0} {
        lappend enable_nets $net
      }
    }
  }
}

set clock_taps {}
set chain_links {}
foreach entry $registers {
  lassign $entry name register
  set inst [find_inst $name]
  set place [centre $inst]
  lassign [ungated_clock_net $place] clock reach
  if {$clock eq ""} {
    error "no net of the clk tree for $name"
  }
  lassign [leaf_slacks $clock] leaf_setup leaf_hold
  connect $inst CLK $clock
  dict incr leaf_sinks [$clock getName]
  lappend clock_taps [list $name [$clock getName] [um $reach] $leaf_setup $leaf_hold]

  lassign [nearest_link $place $clock] sibling reach
  if {$sibling eq ""} {
    error "no scan link for $name"
  }
  set enable [[$sibling findITerm SE] getNet]
  # with the untouched wires held, the scan enable comes from the nearest net
  # of its tree, so that its branch stays short
  if {$hold} {
    set best Inf
    foreach candidate $enable_nets {
      set reach [net_distance $candidate $place]
      if {$reach < $best} {
        set best $reach
        set enable $candidate
      }
    }
  }
  connect $inst SE $enable
  set link [[$sibling findITerm SI] getNet]
  set link_slack [net_slack $link]
  set link_reach [um [net_distance $link $place]]
  connect $inst SI $link
  connect $sibling SI [[$inst findITerm QN] getNet]
  lappend chain_links [list $name [$sibling getName] [$link getName] $link_slack $link_reach]
}

if {$hold} {
  set_case_analysis 0 [get_ports scan_en]
}

# no cell may have moved, changed or gone
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "the change added the cell $name"
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "the change moved or resized the cell $name"
  }
}
if {[dict size $start_cells] != [llength [$block getInsts]]} {
  error "the change removed cells"
}

# a net that lost a pin is routed again, while a net that only gained one
# keeps its wire, and the router joins the new pin to it on the lowest layers.
# Where every untouched wire is held (METAL_HOLD), a net that lost a pin keeps
# its wire too, and only the branch to the lost pin is taken off later
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [dict exists $lost $name] && !$hold} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}

set list [open $reports/used_spares.txt w]
puts $list [join [lsort [dict keys $used]] \n]
close $list

set list [open $reports/unused_spare_flops.txt w]
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]] && ![dict exists $used [$inst getName]]} {
    puts $list [$inst getName]
  }
}
close $list

set list [open $reports/new_nets.txt w]
puts $list [join [lsort [lsearch -all -inline [dict keys $touched] metal_*]] \n]
close $list

set list [open $reports/metal_nets.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list

# record of the change
set record [open $reports/metal.rpt w]
puts $record "spare cells used: [dict size $used]"
foreach name [lsort [dict keys $used]] {
  set inst [find_inst $name]
  lassign [centre $inst] x y
  puts $record [format "  %-28s %-18s %8.3f %8.3f" $name [[$inst getMaster] getName] [um $x] [um $y]]
}
puts $record "registers on spare flops: [llength $registers]"
foreach entry $registers {
  puts $record "  [lindex $entry 0] holds [lindex $entry 1]"
}
puts $record "inputs rewired: [llength $rewired]"
foreach pin $rewired {
  puts $record "  $pin"
}
puts $record "tapped nets (cell, net, setup slack in ps less the tap's cost, distance um, nets of that function):"
foreach tap $taps {
  lassign $tap cell net slack reach count
  puts $record [format "  %-28s %-40s %8.4f %7.2f %4d" $cell $net $slack $reach $count]
}
puts $record "clock taps (flop, leaf, distance, worst setup and hold slack in ps of the leaf's flops before):"
foreach tap $clock_taps {
  puts $record [format "  %-28s %-28s %7.2f um %8.1f %8.1f" {*}$tap]
}
puts $record "scan links (flop, the link it joins ahead of, the link's net, setup slack in ps through its driver before, distance um): [llength $chain_links]"
foreach link $chain_links {
  puts $record [format "  %s ahead of %s on %s %8.1f %7.2f" {*}$link]
}
puts $record "nets routed again: $rerouted"
close $record

# chains
source [file join [file dirname [info script]] .. flow chain_report.tcl]
write_chain_report $::env(METAL_START_CHAINS) $chain_links $reports/scan_chains.rpt

write_db $results/1_patch.odb

# with the untouched wires held, the touched nets are routed in a session of
# their own, from this DEF, and kept a track away from the nets of the paths
# with the least setup slack
if {$hold} {
  write_def $results/1_patch.def
  set critical [dict create]
  set worst Inf
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts "worst setup slack before the change: $worst ps"
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max [expr {$worst + $::env(METAL_CRITICAL_PS)}]] {
    foreach point [get_property $path points] {
      set net [get_nets -of_objects [get_property $point pin]]
      if {$net ne ""} {
        dict set critical [get_full_name $net] 1
      }
    }
    # and the clock nets from the root to both of its registers
    foreach end {startpoint endpoint} {
      set cell [$block findInst [get_full_name [get_cells -of_objects [get_property $path $end]]]]
      if {$cell eq "NULL" || [$cell findITerm CLK] eq "NULL"} {
        continue
      }
      set iterm [$cell findITerm CLK]
      for {set step 0} {$step < 20} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          break
        }
        dict set critical [$net getName] 1
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
          set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
          break
        }
      }
    }
  }
  set list [open $reports/critical_nets.txt w]
  puts -nonewline $list [join [lsort [dict keys $critical]] \n]
  close $list
  set list [open $reports/lost_pins.txt w]
  dict for {name pins} $lost {
    foreach pin $pins {
      puts $list "$name $pin"
    }
  }
  close $list
  set list [open $reports/gained_pins.txt w]
  dict for {name pins} $gained {
    foreach pin $pins {
      puts $list "$name $pin"
    }
  }
  close $list
} else {
  # routing of the touched nets
  global_route -end_incremental -congestion_report_file $reports/metal_congestion.rpt
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/metal_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  check_antennas -report_file $reports/metal_antenna.rpt

  write_db $results/2_route.odb
  write_def $results/2_route.def
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/2_route.spef
  write_verilog $results/2_route.v
}
