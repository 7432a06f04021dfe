set input_db $::env(ECO_START_DB)
set timing_corners {slow fast}
set parasitics $::env(ECO_START_SPEF)
set ::clock_tree_built 1
source [file join [file dirname [info script]] allowances.tcl]
source [file join [file dirname [info script]] .. flow setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $results/reports

# worst slacks of the start, which the repair stage must keep
set start_timing [open $reports/start_timing.txt w]
puts $start_timing [format "setup %.3f\nhold %.3f" [worst_slack -max] [worst_slack -min]]
close $start_timing

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# start state
# every cell of release 1.0 keeps its place, which the end of the stage checks
set fill_masters $::env(FILL_CELLS)
set start [dict create]
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set start [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
}

# the router reroutes what changes from here on
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# fill gives its sites to the new cells and comes back where they leave room
foreach entry $fill {
  odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}

# netlist edits
set added {}
set touched [dict create]
set detached {}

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

# of the nets that carry the same function, the one whose driver lies nearest
proc nearest_net {names place} {
  set best ""
  set best_distance ""
  foreach name $names {
    set net [find_net $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set length 0
    } else {
      set length [distance [centre $driver] $place]
    }
    if {$best eq "" || $length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  return $best
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
  touch $net
}

proc patch_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name is already in the layout"
  }
  odb::dbNet_create $::block $name
}

proc new_cell {name master anchor} {
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $::block $master_object $name]
  set anchor_inst [find_inst $anchor]
  $inst setLocation {*}[$anchor_inst getLocation]
  set group [$anchor_inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  lappend ::added $inst
  dict set ::anchors [$inst getName] $anchor_inst
  return $inst
}

proc patch_cell {name master connections anchor} {
  set inst [new_cell $name $master $anchor]
  set place [centre [find_inst $anchor]]
  foreach {pin names} $connections {
    connect $inst $pin [nearest_net $names $place]
  }
}

# a new register becomes the scan flop that the scan stage would make of it, on
# the clock leaf and the scan enable of its nearest sibling behind the same
# clock gate, and joins the chain just ahead of a sibling whose scan input
# comes straight from a flop, so that the chain keeps one clock leaf per link
proc patch_register {name master connections siblings} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    error "register $name is a $master, which has no scan twin"
  }
  set sibling_insts [lmap sibling $siblings {find_inst $sibling}]
  set x 0
  set y 0
  foreach sibling $sibling_insts {
    lassign [centre $sibling] sibling_x sibling_y
    set x [expr {$x + $sibling_x}]
    set y [expr {$y + $sibling_y}]
  }
  set middle [list [expr {$x / [llength $sibling_insts]}] [expr {$y / [llength $sibling_insts]}]]
  set ordered [lsort -command [list compare_distance $middle] $sibling_insts]
  set inst [new_cell $name SDFHx${drive}_ASAP7_75t_$vt [[lindex $ordered 0] getName]]
  foreach {pin names} $connections {
    connect $inst $pin [nearest_net $names $middle]
  }
  connect $inst CLK [[[lindex $ordered 0] findITerm CLK] getNet]
  connect $inst SE [[[lindex $ordered 0] findITerm SE] getNet]

  foreach sibling $ordered {
    set link [[$sibling findITerm SI] getNet]
    set source ""
    foreach iterm [$link getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[$iterm getInst] getMaster]
      }
    }
    if {$source ne "" && [string match SDFH* [$source getName]]} {
      [$sibling findITerm SI] disconnect
      connect $inst SI $link
      connect $sibling SI [[$inst findITerm QN] getNet]
      lappend ::chain_links [list $name [$sibling getName]]
      return
    }
  }
  error "no sibling of $name has a scan input straight from a flop"
}

proc compare_distance {place first second} {
  return [expr {[distance [centre $first] $place] - [distance [centre $second] $place]}]
}

proc patch_rewire {name pin net_name} {
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend ::detached $old
  touch $old
  connect $inst $pin [nearest_net $net_name [centre $inst]]
  lappend ::rewired "$name/$pin"
}

set anchors [dict create]
set chain_links {}
set rewired {}
source $::env(ECO_COMMANDS)

# dead logic
# the old cone of each rewired input loses its last load and is taken out back
# to the registers and ports that still feed other logic
set removed {}
set pending $detached
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$block findNet [$net getName]] eq "NULL"} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend pending $input
      touch $input
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# places
# a new cell starts at the register that it feeds and moves to the middle of
# the cells that it connects, inside the region of that register, which
# counts twice. Nets of many pins (resets and enables) and the outputs of new
# registers (the polarity, which reaches every update lane) would pull every
# cell towards the middle of the die, so they do not count. A new register
# stays beside the sibling that gives it its clock
set spread_limit 8
proc connected_middle {inst} {
  lassign [centre [dict get $::anchors [$inst getName]]] x y
  set x [expr {2.0 * $x}]
  set y [expr {2.0 * $y}]
  set count 2
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}
        || [llength [$net getITerms]] > $::spread_limit || [driven_by_new_register $net]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [centre [$other getInst]] other_x other_y
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return [centre $inst]
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc driven_by_new_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]
        && ![dict exists $::start [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc clamp_to_group {inst place} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return $place
  }
  lassign $place x y
  set best ""
  foreach box [[$group getRegion] getBoundaries] {
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
    set candidate [list $inside_x $inside_y]
    if {$best eq "" || [distance $candidate $place] < [distance $best $place]} {
      set best $candidate
    }
  }
  return $best
}

foreach round {1 2 3 4 5} {
  foreach inst $added {
    if {[[$inst getMaster] isSequential]} {
      $inst setPlacementStatus PLACED
      continue
    }
    set place [clamp_to_group $inst [connected_middle $inst]]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}

# spare cells
source [file join [file dirname [info script]] spares.tcl]

# legalization moves only the new cells
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/patch_placement.rpt

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]
      && [dict get $start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "moved: $name"
    incr moved
  }
}
if {$moved > 0} {
  error "$moved cells of the start database moved"
}

# fill
# each fill cell of the start database comes back under its own name where the
# new cells left its sites free, and new fill closes the remaining gaps
set taken [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set fill_restored 0
foreach entry $fill {
  lassign $entry name master x y orient
  set master_object [$db findMaster $master]
  set right [expr {$x + [$master_object getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master_object $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr fill_restored
  }
}
filler_placement $fill_masters
global_connect
check_supplies
puts "fill: [llength $fill] cells taken out, $fill_restored put back"

spare_report $reports/spare_groups.rst

# nets to route again
foreach inst [concat $added $spare_insts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK}} {
      touch [$iterm getNet]
    }
  }
}
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}

# lists for the repair stage
set list [open $reports/patch_cells.txt w]
foreach inst $added {
  if {[dict exists $anchors [$inst getName]]} {
    puts $list [$inst getName]
  }
}
close $list
set list [open $reports/patch_nets.txt w]
puts $list [join [dict keys $touched] \n]
close $list

# record of the patch
set record [open $reports/patch.rpt w]
puts $record "cells added: [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  set anchor [expr {[dict exists $anchors [$inst getName]] ? [[dict get $anchors [$inst getName]] getName] : "spare"}]
  puts $record [format "  %-44s %-24s %8.3f %8.3f  %s" [$inst getName] [[$inst getMaster] getName] \
    [um $x] [um $y] $anchor]
}
puts $record "cells removed: [llength $removed]"
foreach entry $removed {
  puts $record "  [join $entry { }]"
}
puts $record "inputs rewired: [llength $rewired]"
foreach pin $rewired {
  puts $record "  $pin"
}
puts $record "scan links: [llength $chain_links]"
foreach link $chain_links {
  puts $record "  [lindex $link 0] ahead of [lindex $link 1]"
}
puts $record "nets routed again: $rerouted"
puts $record "fill: [llength $fill] cells taken out, $fill_restored put back"
close $record
# chains
source [file join [file dirname [info script]] .. flow chain_report.tcl]
write_chain_report $::env(ECO_START_CHAINS) $chain_links $reports/scan_chains.rpt

write_db $results/1_patch.odb

# routing of the touched nets
global_route -end_incremental -congestion_report_file $reports/patch_congestion.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/patch_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/patch_antenna.rpt

write_db $results/2_route.odb
write_def $results/2_route.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/2_route.spef
