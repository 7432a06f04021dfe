set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc fail {message} {
  lappend ::failures $message
}

proc note {message} {
  puts "  $message"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline
# the die is frozen, and 1.4 times as tall as wide within one row
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
note [format "die %.3f x %.3f um, height over width %.4f, core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_height / $die_width}] $core_width $core_height]
if {abs($die_width - $::env(DIE_WIDTH)) > 1e-3} {
  fail [format "die is %.3f um wide, not %s" $die_width $::env(DIE_WIDTH)]
}
if {abs($die_height - $::env(DIE_HEIGHT)) > 1e-3} {
  fail [format "die is %.3f um tall, not %s" $die_height $::env(DIE_HEIGHT)]
}
if {abs($die_height - $::env(DIE_ASPECT_RATIO) * $die_width) > $row_height + 1e-3} {
  fail [format "die height %.3f um is more than a row from %s times its width" \
    $die_height $::env(DIE_ASPECT_RATIO)]
}

# utilization
# The starting target holds for the floorplan, before scan, taps and repair
# add cells. Scan flops count at the area of the plain flops that they
# replaced, and taps not at all.
set stage $::env(CHECK_STAGE)
set start_area 0.0
set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
    set start_area [expr {$start_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    if {[regexp {^SDFH(x[123])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
      set plain [[ord::get_db] findMaster DFFHQN${drive}_ASAP7_75t_$vt]
      set area [expr {[um [$plain getWidth]] * [um [$plain getHeight]]}]
    }
    set start_area [expr {$start_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set start_utilization [expr {100.0 * $start_area / $core_area}]
set placed_utilization [expr {100.0 * $placed_area / $core_area}]
note [format "utilization %.1f%% without taps and scan, %.1f%% in all, at stage %s" $start_utilization $placed_utilization $stage]
# A release laid out again in an outline frozen earlier starts where its
# cells leave it, and the start is reported as not held to the target.
set frozen_outline [expr {[info exists ::env(FROZEN_OUTLINE)] && $::env(FROZEN_OUTLINE) ne ""}]
if {$stage eq "floorplan" && abs($start_utilization - $::env(CORE_UTILIZATION)) > $::env(UTILIZATION_TOLERANCE)} {
  set miss [format "utilization %.1f%% is more than %s points from %s%%" $start_utilization \
    $::env(UTILIZATION_TOLERANCE) $::env(CORE_UTILIZATION)]
  if {$frozen_outline} {
    note "NOT HELD: $miss, in the outline frozen with release $::env(FROZEN_OUTLINE)"
  } else {
    fail $miss
  }
}
if {$placed_utilization > $::env(PLACED_UTILIZATION_MAX)} {
  fail [format "placed utilization %.1f%% is over %s%%" $placed_utilization $::env(PLACED_UTILIZATION_MAX)]
}

# sRAMs
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set row_height [[lindex [$block getRows] 0] getSite]
set site_width [$row_height getWidth]
set row_height [$row_height getHeight]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
if {[llength $macros] != 4} {
  fail "found [llength $macros] SRAMs, not four"
}
set mirrored {}
set upright {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  note [format "%s %s at %.3f %.3f" $name $orientation [um [$box xMin]] [um [$box yMin]]]
  switch $orientation {
    MY { lappend mirrored [$box xMin] }
    R0 { lappend upright [$box xMin] }
    default { fail "$name has orientation $orientation, not R0 or MY" }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    fail "$name is off the placement grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[lsearch -exact -integer $m4_tracks $middle] < 0} {
      fail "pin [$iterm getName] of $name is off the M4 tracks"
      break
    }
  }

  # keep-out
  set low_x [expr {[$box xMin] - $halo}]
  set low_y [expr {[$box yMin] - $halo}]
  set high_x [expr {[$box xMax] + $halo}]
  set high_y [expr {[$box yMax] + $halo}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $low_x && [$area yMin] <= $low_y
        && [$area xMax] >= $high_x && [$area yMax] >= $high_y} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$name has no placement blockage over its halo of $::env(MACRO_HALO) um"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMin] < $high_x && [$cell xMax] > $low_x && [$cell yMin] < $high_y && [$cell yMax] > $low_y} {
      fail "[$other getName] stands within the halo of $name"
      break
    }
  }
  foreach macro_other $macros {
    set far [$macro_other getBBox]
    if {$macro_other ne $inst && [$far xMin] < $high_x && [$far xMax] > $low_x
        && [$far yMin] < $high_y && [$far yMax] > $low_y} {
      fail "[$macro_other getName] stands within the halo of $name"
    }
  }
}
if {[llength $mirrored] != 2 || [llength $upright] != 2
    || [tcl::mathfunc::max {*}$mirrored] >= [tcl::mathfunc::min {*}$upright]} {
  fail "the SRAMs are not two mirrored (MY) ones west of two upright (R0) ones"
}

# pins
# the band of position i is the height of lane i's region
set bands {}
for {set position 0} {$position < 8} {incr position} {
  set region [$block findRegion lane_$position]
  if {$region eq "NULL"} {
    fail "the floorplan has no region lane_$position"
    lappend bands {0 0}
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  lappend bands [list [$box yMin] [$box yMax]]
}
proc band_of {y} {
  set position 0
  foreach band $::bands {
    lassign $band low high
    if {$y >= $low && $y < $high} {
      return $position
    }
    incr position
  }
  return none
}
proc pin_side {box} {
  set die $::die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

set sides {
  {^raw_}                                  west  HORIZONTAL 1
  {^(smp|err)_}                            east  HORIZONTAL 1
  {^(s_axi_|axi_rst_n$|rst_n$|clk$|axi_clk$)} north VERTICAL 0
  {^scan_}                                 south VERTICAL 0
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set bpins [$term getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$shape getTechLayer]
  set side [pin_side $shape]
  set known 0
  foreach {pattern edge direction banded} $sides {
    if {![regexp $pattern $name]} {
      continue
    }
    set known 1
    if {$side ne $edge} {
      fail "port $name is on the $side edge, not the $edge edge"
    }
    if {[$layer getDirection] ne $direction} {
      fail "port $name is on [$layer getName], not a [string tolower $direction] layer"
    }
    if {[$layer getRoutingLevel] > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
      fail "port $name is on [$layer getName], above $::env(MAX_ROUTING_LAYER)"
    }
    if {$banded && [regexp {^([a-z_0-9]+)\[(\d+)\]$} $name -> bus bit]} {
      set width [llength [lsearch -all -glob [lmap other [$block getBTerms] {$other getName}] "${bus}\\\[*"]]
      set position [expr {$bit / ($width / 8)}]
      set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set band [band_of $middle]
      if {$band ne $position} {
        fail "port $name of position $position lies in band $band"
      }
    }
  }
  if {!$known} {
    fail "port $name belongs to no interface of the floorplan"
  }
}
foreach clock {clk axi_clk} {
  set shape [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
  set offset [expr {abs(([$shape xMin] + [$shape xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]
  if {$offset > 0.05 * [$die dx]} {
    fail "clock pin $clock is [format %.1f [um $offset]] um from the middle of the north edge"
  }
}

# routing layers
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      fail "net [$net getName] is routed on [$layer getName], above $::env(MAX_ROUTING_LAYER)"
      break
    }
  }
}

# scan chains, stitched after placement
if {$stage eq "placed"} {
  # scan chains
  # each chain is followed from scan_in[c] through buffers and inverters from one
  # scan input to the next until it reaches scan_out[c]
  proc next_scan_input {net} {
    set seen {}
    set queue [list $net]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master] && $inst ni $seen} {
          lappend seen $inst
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          }
        }
      }
    }
    return ""
  }

  proc reaches_port {net port} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach term [$net getBTerms] {
        if {[$term getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $inst ni $seen} {
          lappend seen $inst
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          }
        }
      }
    }
    return 0
  }

  proc clock_port {net} {
    while {[llength [$net getBTerms]] == 0} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
              set next [$input getNet]
            }
          }
        }
      }
      if {$next eq "" || $next eq "NULL"} {
        return ""
      }
      set net $next
    }
    return [[lindex [$net getBTerms] 0] getName]
  }

  set clock_lengths [dict create]
  set flops {}
  set spare_flops [expr {[info exists ::env(SPARE_FLOPS)] ? $::env(SPARE_FLOPS) : ""}]
  foreach inst [$block getInsts] {
    set spare 0
    foreach pattern $spare_flops {
      if {[string match $pattern [$inst getName]]} {
        set spare 1
      }
    }
    if {[string match SDFH* [[$inst getMaster] getName]] && !$spare} {
      lappend flops $inst
    }
  }
  set chain_of [dict create]
  set lengths {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set term [$block findBTerm scan_in\[$chain\]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      fail "scan_in\[$chain\] drives no chain"
      continue
    }
    set net [$term getNet]
    set length 0
    set last ""
    while {[set flop [next_scan_input $net]] ne ""} {
      if {[dict exists $chain_of $flop]} {
        fail "[$flop getName] is in chain [dict get $chain_of $flop] and again in chain $chain"
        break
      }
      dict set chain_of $flop $chain
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {![reaches_port $net scan_out\[$chain\]]} {
      fail "chain $chain does not end at scan_out\[$chain\]"
    }
    if {$last ne ""} {
      set reset_net [[$block findBTerm rst_n] getNet]
      if {[[$last findITerm D] getNet] eq $reset_net} {
        fail "chain $chain ends on the first stage of the reset synchronizer"
      }
    }
    lappend lengths $length
    if {$last ne ""} {
      dict lappend clock_lengths [clock_port [[$last findITerm CLK] getNet]] $length
    }
  }
  dict for {clock counts} $clock_lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
      fail "the chains of $clock are not balanced: [join $counts {, }]"
    }
  }
  note "scan chains of [join $lengths {, }] flops, [llength $flops] scan flops in all"
  if {[dict size $chain_of] != [llength $flops]} {
    fail "[expr {[llength $flops] - [dict size $chain_of]}] scan flops are in no chain"
  }
}

if {[llength $failures] > 0} {
  puts "FLOORPLAN CHECK FAILED on $::env(CHECK_DEF):"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "floorplan check passed on $::env(CHECK_DEF)"
exit 0
