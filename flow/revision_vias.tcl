if {![info exists ::env(REVISION_TIES)] || $::env(REVISION_TIES) eq ""} {
  error "REVISION_VIAS needs REVISION_TIES, which places the partner ties"
}
if {[info commands revision_find] eq ""} {
  source [file join [file dirname [info script]] revision_ties.tcl]
}

proc revision_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output pin"
}

proc revision_partner {bit tie} {
  set level [expr {[string match TIEHI* [[$tie getMaster] getName]] ? "lo" : "hi"}]
  set partner [$::block findInst revision_${bit}_tie$level]
  if {$partner eq "NULL"} {
    error "revision bit $bit has no revision_${bit}_tie$level"
  }
  return $partner
}

# odb refuses to connect a held instance or net, so both are released for the
# change and held again after it
proc revision_reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [list $inst [$inst isDoNotTouch]]
  foreach other [list $net [$iterm getNet]] {
    if {$other ne "NULL"} {
      lappend held $other [$other isDoNotTouch]
    }
  }
  foreach {object flag} $held {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
}

# route stage: the partner joins the bit net
proc revision_join {} {
  dict for {bit tie} [revision_find] {
    set net [[revision_output $tie] getNet]
    set partner [revision_partner $bit $tie]
    revision_reconnect [revision_output $partner] $net
    puts "revision bit $bit: [$partner getName] joins [$net getName] for routing"
  }
}

# geometry
proc revision_inside {inner outer} {
  lassign $inner lx ly ux uy
  lassign $outer olx oly oux ouy
  return [expr {$lx >= $olx && $ly >= $oly && $ux <= $oux && $uy <= $ouy}]
}

proc revision_overlaps {a b} {
  lassign $a lx ly ux uy
  lassign $b olx oly oux ouy
  return [expr {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy}]
}

# shapes of an output pin on its own layer, the first routing layer
proc revision_pin_boxes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getType] eq "ROUTING"} {
      set pin_layer [$layer getName]
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    error "[$iterm getName] has no pin shapes"
  }
  return [list $pin_layer $boxes]
}

# boxes of a via by layer name, placed at x y
proc revision_via_boxes {via x y} {
  set boxes [dict create]
  foreach box [$via getBoxes] {
    dict lappend boxes [[$box getTechLayer] getName] \
      [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

# every shape of a net's wire as layer and box, vias as their layers' boxes
proc revision_net_shapes {net} {
  set wire [$net getWire]
  set shapes {}
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      dict for {layer boxes} [revision_via_boxes $via $x $y] {
        foreach box $boxes {
          lappend shapes [list $layer $box]
        }
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] \
        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  return $shapes
}

# whether boxes of one layer cover a box whole; the routing layers run in one
# direction, so the boxes that span the box across are merged along it
proc revision_covered {box boxes} {
  lassign $box lx ly ux uy
  set horizontal [expr {$ux - $lx >= $uy - $ly}]
  set spans {}
  foreach other $boxes {
    lassign $other olx oly oux ouy
    if {$horizontal && $oly <= $ly && $ouy >= $uy} {
      lappend spans [list $olx $oux]
    } elseif {!$horizontal && $olx <= $lx && $oux >= $ux} {
      lappend spans [list $oly $ouy]
    }
  }
  set reach [expr {$horizontal ? $lx : $ly}]
  set goal [expr {$horizontal ? $ux : $uy}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {$from > $reach} {
      break
    }
    set reach [expr {max($reach, $to)}]
  }
  return [expr {$reach >= $goal}]
}

proc revision_layer_order {a b} {
  set tech [ord::get_db_tech]
  return [expr {[[$tech findLayer $a] getNumber] - [[$tech findLayer $b] getNumber]}]
}

# the via from the pin layer to the one above, the router's default
proc revision_pin_via {pin_layer} {
  foreach via [[ord::get_db_tech] getVias] {
    if {[[$via getBottomLayer] getName] eq $pin_layer && [$via isDefault]} {
      return $via
    }
  }
  error "no default via from $pin_layer"
}

# the layers of a net over one pin, its vias onto the pin, and the sites where
# a via would land whole on the pin under the net's metal. A site puts the
# via's cut and lower enclosure inside one pin shape, so that a via there
# changes neither the pin layer nor the layer above
proc revision_cover {net iterm} {
  lassign [revision_pin_boxes $iterm] pin_layer pins
  set via [revision_pin_via $pin_layer]
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      set cut [[$box getTechLayer] getName]
    }
  }
  set upper [[$via getTopLayer] getName]
  set shapes [revision_net_shapes $net]

  set layers {}
  set upper_boxes {}
  foreach shape $shapes {
    lassign $shape layer box
    if {$layer eq $upper} {
      lappend upper_boxes $box
    }
    if {$layer eq $pin_layer} {
      continue
    }
    foreach pin $pins {
      if {[revision_overlaps $box $pin] && $layer ni $layers} {
        lappend layers $layer
      }
    }
  }

  set layers [lsort -command revision_layer_order $layers]

  # vias of the net that land on the pin
  set landed {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  if {[$net getWire] ne "NULL"} {
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {![$shape isVia] || [[$shape getTechVia] getBottomLayer] ne [$via getBottomLayer]} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set boxes [revision_via_boxes [$shape getTechVia] $x $y]
      foreach pin $pins {
        if {[revision_overlaps [lindex [dict get $boxes $cut] 0] $pin]} {
          lappend landed [list $x $y [revision_site_whole $boxes $pin_layer $cut $pins]]
          break
        }
      }
    }
  }

  # sites: the centres of the net's shapes of the upper layer first, then
  # every point of the pin shapes on the tracks of those shapes
  set sites {}
  set candidates {}
  foreach box $upper_boxes {
    lassign $box lx ly ux uy
    lappend candidates [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
  }
  lassign [lindex [dict get [revision_via_boxes $via 0 0] $pin_layer] 0] elx ely eux euy
  foreach box $upper_boxes {
    set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    foreach pin $pins {
      lassign $pin plx ply pux puy
      for {set x [expr {$plx - $elx}]} {$x <= $pux - $eux} {incr x} {
        lappend candidates [list $x $y]
      }
    }
  }
  foreach candidate $candidates {
    lassign $candidate x y
    set boxes [revision_via_boxes $via $x $y]
    if {![revision_site_whole $boxes $pin_layer $cut $pins]} {
      continue
    }
    set top_covered 1
    foreach box [dict get $boxes $upper] {
      if {![revision_covered $box $upper_boxes]} {
        set top_covered 0
      }
    }
    if {$top_covered} {
      lappend sites [list $x $y]
      break
    }
  }
  return [dict create pin_layer $pin_layer via $via layers $layers landed $landed sites $sites]
}

proc revision_site_whole {boxes pin_layer cut pins} {
  foreach layer [list $pin_layer $cut] {
    foreach box [dict get $boxes $layer] {
      set inside 0
      foreach pin $pins {
        if {[revision_inside $box $pin]} {
          set inside 1
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

# wire rewrite
# the router writes each segment and via as a path of its own. A wire is read
# into its paths, the via at a point is taken out, and the wire is written
# again. Branches, shorts and virtual wires are not rewritten
proc revision_read_wire {wire} {
  set paths {}
  set path {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode == $odb::dbWireDecoder_PATH} {
      if {$path ne ""} {
        lappend paths $path
      }
      set path [list [$decoder getLayer] [$decoder getWireType] {}]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lset path 2 end+1 [list point {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lset path 2 end+1 [list via [$decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lset path 2 end+1 [list rect {*}[$decoder getRect]]
    } else {
      error "the wire of [[$wire getNet] getName] has a part (code $opcode) that is not rewritten"
    }
  }
  if {$path ne ""} {
    lappend paths $path
  }
  return $paths
}

proc revision_write_wire {net paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach path $paths {
    lassign $path layer type items
    $encoder newPath $layer $type
    foreach item $items {
      switch [lindex $item 0] {
        point {
          $encoder addPoint [lindex $item 1] [lindex $item 2]
        }
        via {
          $encoder addTechVia [lindex $item 1]
        }
        rect {
          $encoder addRect {*}[lrange $item 1 end]
        }
      }
    }
  }
  $encoder end
}

# the via at x y comes out, and its upper enclosure stays behind as a patch
# of its own
proc revision_remove_via {net via x y} {
  set paths {}
  set removed 0
  foreach path [revision_read_wire [$net getWire]] {
    lassign $path start type items
    set layer $start
    set point {}
    set kept {}
    foreach item $items {
      lassign $item kind value
      if {$kind eq "via"} {
        set next [expr {$layer eq [$value getBottomLayer] ? [$value getTopLayer] : [$value getBottomLayer]}]
        if {$value eq $via && $point eq [list $x $y]} {
          incr removed
          if {[llength $kept] > 1} {
            lappend paths [list $start $type $kept]
          }
          set start $next
          set layer $next
          set kept [list [list point $x $y]]
          continue
        }
        set layer $next
      } elseif {$kind eq "point"} {
        set point [lrange $item 1 2]
      }
      lappend kept $item
    }
    if {[llength $kept] > 1} {
      lappend paths [list $start $type $kept]
    }
  }
  if {$removed != 1} {
    error "[$net getName] has $removed [$via getName] at $x $y, not one"
  }
  set upper [$via getTopLayer]
  lassign [lindex [dict get [revision_via_boxes $via 0 0] [$upper getName]] 0] lx ly ux uy
  lappend paths [list $upper ROUTED [list [list point $x $y] [list rect $lx $ly $ux $uy]]]
  revision_write_wire $net $paths
}

proc revision_add_via {net via x y} {
  set paths [revision_read_wire [$net getWire]]
  lappend paths [list [$via getBottomLayer] ROUTED [list [list point $x $y] [list via $via]]]
  revision_write_wire $net $paths
}

# finish stage: the partner leaves the net, and its one V1 comes out. A pin
# with more than one V1 may carry the net across it, so it stops the stage
proc revision_open {report_file} {
  set report [open $report_file w]
  puts $report [revision_line {bit cell pin layers V1}]
  dict for {bit tie} [revision_find] {
    set tie_pin [revision_output $tie]
    set net [$tie_pin getNet]
    set partner [revision_partner $bit $tie]
    set partner_pin [revision_output $partner]
    if {[$partner_pin getNet] ne $net} {
      error "revision bit $bit: [$partner getName] is not on [$net getName]"
    }
    set cover [revision_cover $net $partner_pin]
    set landed [dict get $cover landed]
    if {[llength $landed] != 1} {
      error "revision bit $bit: [$net getName] has [llength $landed] vias on [$partner getName], not one"
    }
    lassign [lindex $landed 0] x y whole
    if {!$whole} {
      error "revision bit $bit: the via on [$partner getName] at $x $y reaches off its pin"
    }
    revision_remove_via $net [dict get $cover via] $x $y
    revision_reconnect $partner_pin NULL
  }
  revision_report $report
  close $report
}

# each bit net must have one whole via onto its tie, and metal over a via site
# on the open partner
proc revision_metal_faults {bit tie} {
  set faults {}
  set rows {}
  set tie_pin [revision_output $tie]
  set net [$tie_pin getNet]
  set partner [revision_partner $bit $tie]
  set partner_pin [revision_output $partner]
  if {$net eq "NULL"} {
    return [list [list "revision bit $bit: [$tie getName] drives no net"] {}]
  }

  set cover [revision_cover $net $tie_pin]
  set landed [dict get $cover landed]
  set name [string map {\\ {}} [$tie getName]]
  set via_text "none"
  if {[llength $landed] != 1} {
    lappend faults "revision bit $bit: [$net getName] has [llength $landed] vias onto [$tie_pin getName], not one"
  } else {
    lassign [lindex $landed 0] x y whole
    set via_text [revision_um $x $y]
    if {!$whole} {
      lappend faults "revision bit $bit: the via onto [$tie_pin getName] reaches off its pin"
    }
  }
  lappend rows [list $bit $name [[$tie_pin getMTerm] getName] [join [dict get $cover layers] ,] $via_text]

  set cover [revision_cover $net $partner_pin]
  set sites [dict get $cover sites]
  set site_text "none"
  if {[llength [dict get $cover landed]] > 0} {
    lappend faults "revision bit $bit: [$net getName] has a via onto the open [$partner getName]"
  }
  if {[llength $sites] == 0} {
    lappend faults "revision bit $bit: [$net getName] has no metal over a via site on [$partner getName]"
  } else {
    set site_text [revision_um {*}[lindex $sites 0]]
  }
  lappend rows [list $bit [$partner getName] [[$partner_pin getMTerm] getName] \
    [join [dict get $cover layers] ,] "none, site $site_text"]
  return [list $faults $rows]
}

proc revision_um {x y} {
  set dbu [$::block getDbUnitsPerMicron]
  return [format "%.3f,%.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc revision_line {row} {
  return [format "%-3s %-44s %-5s %-16s %s" {*}$row]
}

proc revision_report {channel} {
  set faults {}
  set ties [revision_find]
  dict for {bit tie} $ties {
    lassign [revision_metal_faults $bit $tie] bit_faults rows
    lappend faults {*}$bit_faults
    foreach row $rows {
      puts [revision_line $row]
      puts $channel [revision_line $row]
    }
  }
  if {[llength $faults] > 0} {
    error "revision vias: [join $faults {; }]"
  }
  puts "revision vias: [dict size $ties] bits set by V1 alone"
}
