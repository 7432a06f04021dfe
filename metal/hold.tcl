set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $results/reports
set_thread_count $::env(NUM_CORES)

# this session reads the design from DEF, not from the database, and times
# nothing: it routes the new connections among wires that must not move
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(HOLD_INPUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set touched [dict create]
set list [open $::env(HOLD_NETS)]
foreach name [split [read $list] \n] {
  if {$name ne ""} {
    if {[$block findNet $name] eq "NULL"} {
      error "net $name is not in the design"
    }
    dict set touched $name 1
  }
}
close $list


set bottom $::env(HOLD_BOTTOM_LAYER)
set top $::env(HOLD_TOP_LAYER)

# held nets
# the router moves regular wires of other nets to make way, also fixed ones
# and those under dont_touch, but never special wiring. Every untouched net
# therefore becomes special, its wire turned shape by shape into special
# shapes, so that not one of its shapes can move
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc via_name {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [$via getName]
}

set critical [dict create]
if {[info exists ::env(HOLD_CRITICAL)]} {
  set list [open $::env(HOLD_CRITICAL)]
  foreach name [split [read $list] \n] {
    set name [string map {[ \\[ ] \\]} $name]
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
      dict set critical $name 1
    }
  }
  close $list
}
set critical_boxes {}

set held_nets 0
set cut_boxes {}
set barred [expr {[info exists ::env(HOLD_BARRED_CUT)] ? "VIA[string index $::env(HOLD_BARRED_CUT) 1]*" : ""}]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    if {$wire ne "NULL" && $barred ne ""} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia] && [string match $barred [via_name $shape]]} {
          lappend cut_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    continue
  }
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$barred ne "" && [string match $barred [$via getName]]} {
          lappend cut_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        if {[dict exists $critical [$net getName]]} {
          lappend critical_boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held_nets
}
puts "held nets: $held_nets; nets routed: [dict size $touched]"

# nets that the router routes anew, wire and all, where their kept wire
# leaves no legal way into a neighbouring new pin
foreach name $::env(HOLD_ANEW) {
  set net [$block findNet $name]
  if {[dict exists $touched $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "routed anew: $name"
  }
}

# where the router may keep wire above the layers that may change, because
# the nets that it routes have wire there, vias up from the top layer are
# barred around their new pins, so that no new wire leaves the top layer.
# The bar leaves room round every via that is there already
set blocked 0
if {[info exists ::env(HOLD_WINDOWS)]} {
  set reach [expr {$::env(HOLD_WINDOW_REACH) * $dbu}]
  set cut [[ord::get_db_tech] findLayer $::env(HOLD_BARRED_CUT)]
  set room [expr {round(0.05 * $dbu)}]
  set windows {}
  set list [open $::env(HOLD_WINDOWS)]
  foreach name [split [read $list] \n] {
    if {$name eq ""} {
      continue
    }
    set box [[$block findInst $name] getBBox]
    lappend windows [list [expr {max(0, [$box xMin] - $reach)}] [expr {max(0, [$box yMin] - $reach)}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  close $list
  set holes {}
  foreach via $cut_boxes {
    lassign $via x1 y1 x2 y2
    lappend holes [list [expr {$x1 - $room}] [expr {$y1 - $room}] [expr {$x2 + $room}] [expr {$y2 + $room}]]
  }
  foreach window $windows {
    lassign $window wx1 wy1 wx2 wy2
    set inside {}
    set edges [list $wy1 $wy2]
    foreach hole $holes {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hx2 <= $wx1 || $hx1 >= $wx2 || $hy2 <= $wy1 || $hy1 >= $wy2} {
        continue
      }
      lappend inside $hole
      lappend edges [expr {max($hy1, $wy1)}] [expr {min($hy2, $wy2)}]
    }
    set edges [lsort -integer -unique $edges]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
      set spans {}
      foreach hole $inside {
        lassign $hole hx1 hy1 hx2 hy2
        if {$hy1 <= $low && $hy2 >= $high} {
          lappend spans [list [expr {max($hx1, $wx1)}] [expr {min($hx2, $wx2)}]]
        }
      }
      set x $wx1
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span sx1 sx2
        if {$sx1 > $x} {
          odb::dbObstruction_create $block $cut $x $low $sx1 $high
          incr blocked
        }
        set x [expr {max($x, $sx2)}]
      }
      if {$x < $wx2} {
        odb::dbObstruction_create $block $cut $x $low $wx2 $high
        incr blocked
      }
    }
  }
}
puts "bars on $::env(HOLD_BARRED_CUT): $blocked"

# new wire keeps a track away from the wires of the paths with the least
# setup slack, whose coupling would cost those paths time
set kept_clear 0
set bottom_level [[[ord::get_db_tech] findLayer $bottom] getRoutingLevel]
set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
foreach box $critical_boxes {
  lassign $box layer x1 y1 x2 y2
  set level [$layer getRoutingLevel]
  if {$level < $bottom_level || $level > $top_level} {
    continue
  }
  set pitch [$layer getPitch]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    odb::dbObstruction_create $block $layer $x1 $y2 $x2 [expr {$y2 + $pitch}]
    odb::dbObstruction_create $block $layer $x1 [expr {$y1 - $pitch}] $x2 $y1
  } else {
    odb::dbObstruction_create $block $layer $x2 $y1 [expr {$x2 + $pitch}] $y2
    odb::dbObstruction_create $block $layer [expr {$x1 - $pitch}] $y1 $x1 $y2
  }
  incr kept_clear
}

# where asked, new wire also keeps out from under their wires two layers up
# (M4 under M6, M3 under M5), which run parallel to it: the extraction counts
# such wire as ground capacitance of the upper wire, which slows a clock
# trunk on M6 along its whole length
if {[info exists ::env(HOLD_CLEAR_BELOW)]} {
  set reach [expr {round($::env(HOLD_CLEAR_BELOW) * $dbu)}]
  foreach box $critical_boxes {
    lassign $box layer x1 y1 x2 y2
    set below [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] - 2}]]
    if {$below eq "NULL" || [$below getRoutingLevel] < $bottom_level || [$below getRoutingLevel] > $top_level
        || [$layer getRoutingLevel] <= $top_level} {
      continue
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create $block $below $x1 [expr {$y1 - $reach}] $x2 [expr {$y2 + $reach}]
    } else {
      odb::dbObstruction_create $block $below [expr {$x1 - $reach}] $y1 [expr {$x2 + $reach}] $y2
    }
    incr kept_clear
  }
}
puts "critical nets: [dict size $critical]; wires kept clear: $kept_clear"

# routing
# a routed net keeps its regular wire, which the router loads as it is and
# joins the new pins to. New wire keeps to the layers that may change; where
# the nets have wire above them, the router's top layer stays that of the
# design, since it would route anew any net with wire above its top layer
source $::env(ROUTE_HOOKS)
set_routing_layers -signal $bottom-$top -clock $bottom-$top
route_held_nets [dict keys $touched] $bottom $top $::env(HOLD_DETAIL_TOP_LAYER) $reports/hold_drc.rpt \
  $::env(ROUTE_ITERATIONS)

write_def $::env(HOLD_OUTPUT_DEF)
