set revision_mode $::env(REVISION_TIES)
set revision_folder [file dirname [info script]]
if {$revision_mode ni {optional required}} {
  error "REVISION_TIES is '$revision_mode', not optional or required"
}

# tie cells of the revision field, one for each bit of ID [15:8]
proc revision_find {} {
  set ties [dict create]
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_axi_regs[./]u_revision[./]g_bit\[(\d+)\][./](.*[./])?u_tie$} $name -> bit]} {
      continue
    }
    if {![regexp {^TIE(HI|LO)x1_ASAP7_75t_} [[$inst getMaster] getName]]} {
      error "$name is a [[$inst getMaster] getName], not a tie cell"
    }
    dict set ties $bit $inst
  }
  if {[dict size $ties] == 0} {
    if {$::revision_mode eq "required"} {
      error "the netlist has no revision tie cells (u_axi_regs.u_revision.g_bit\[N\].u_tie)"
    }
    puts "revision ties: none in the netlist, skipped"
    return $ties
  }
  if {[lsort -integer [dict keys $ties]] ne {0 1 2 3 4 5 6 7}} {
    error "revision ties for bits [lsort -integer [dict keys $ties]] only, not 0 to 7"
  }
  return $ties
}

# partner ties
# each tie gets the tie of the other level abutting it in its row, so that a
# change can set the bit by moving its one connection. Where no site next to
# it is free, the tie moves with its partner to the nearest free span of its
# row or the rows around it. Both are then fixed, so that no later
# legalization moves them apart
proc revision_spans {y} {
  set spans {}
  foreach inst $::revision_placed {
    set box [$inst getBBox]
    if {[$box yMin] < $y + $::revision_height && [$box yMax] > $y} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box yMin] < $y + $::revision_height && [$box yMax] > $y} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $spans]
}

proc revision_free {y low high} {
  foreach span [revision_spans $y] {
    if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
      return 0
    }
  }
  return 1
}

proc revision_pair {ties} {
  set row [lindex [$::block getRows] 0]
  set ::revision_height [[$row getSite] getHeight]
  set site [[$row getSite] getWidth]
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  dict for {bit tie} $ties {
    set box [$tie getBBox]
    set tie_y [$box yMin]
    set tie_x [$box xMin]
    set ::revision_placed {}
    foreach inst [$::block getInsts] {
      set other [$inst getBBox]
      if {$inst ne $tie && [$inst getPlacementStatus] ni {NONE UNPLACED}
          && [$other yMax] > $tie_y - 10 * $::revision_height
          && [$other yMin] < $tie_y + 11 * $::revision_height} {
        lappend ::revision_placed $inst
      }
    }

    set level [expr {[string match TIEHI* [[$tie getMaster] getName]] ? "lo" : "hi"}]
    regexp {_ASAP7_75t_(.*)$} [[$tie getMaster] getName] -> vt
    set master [[ord::get_db] findMaster TIE[string toupper $level]x1_ASAP7_75t_$vt]
    set tie_width [[$tie getMaster] getWidth]
    set width [$master getWidth]
    set group [$tie getGroup]
    set limits [list -Inf -Inf Inf Inf]
    if {$group ne "NULL"} {
      set region [lindex [[$group getRegion] getBoundaries] 0]
      set limits [list [$region xMin] [$region yMin] [$region xMax] [$region yMax]]
    }
    lassign $limits limit_lx limit_ly limit_ux limit_uy

    # right, left, or the nearest span for both
    set spot {}
    if {[revision_free $tie_y [expr {$tie_x + $tie_width}] [expr {$tie_x + $tie_width + $width}]]
        && $tie_x + $tie_width + $width <= $limit_ux} {
      set spot [list $tie_x [expr {$tie_x + $tie_width}] $tie_y [$tie getOrient]]
    } elseif {[revision_free $tie_y [expr {$tie_x - $width}] $tie_x] && $tie_x - $width >= $limit_lx} {
      set spot [list $tie_x [expr {$tie_x - $width}] $tie_y [$tie getOrient]]
    } else {
      set best {}
      foreach entry $rows {
        lassign $entry y row_lx row_ux orient
        if {abs($y - $tie_y) > 10 * $::revision_height || $y < $limit_ly
            || $y + $::revision_height > $limit_uy} {
          continue
        }
        set low [expr {max($row_lx, $limit_lx)}]
        set high [expr {min($row_ux, $limit_ux)}]
        set start $low
        foreach span [concat [revision_spans $y] [list [list $high $high]]] {
          lassign $span from to
          set first [expr {$row_lx + (($start - $row_lx + $site - 1) / $site) * $site}]
          if {$from - $first >= $tie_width + $width} {
            set x [expr {min(max($tie_x, $first), $from - $tie_width - $width)}]
            set x [expr {$row_lx + (($x - $row_lx) / $site) * $site}]
            set cost [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $x $y $orient]
            }
          }
          set start [expr {max($start, $to)}]
        }
      }
      if {$best eq ""} {
        error "no free span for revision bit $bit near [$tie getName]"
      }
      lassign $best cost x y orient
      set spot [list $x [expr {$x + $tie_width}] $y $orient]
    }

    lassign $spot x partner_x y orient
    $tie setOrient $orient
    $tie setLocation $x $y
    set partner [odb::dbInst_create $::block $master revision_${bit}_tie$level]
    $partner setOrient $orient
    $partner setLocation $partner_x $y
    if {$group ne "NULL"} {
      $group addInst $partner
    }
    foreach inst [list $tie $partner] {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
    }
    puts [format "revision bit %d: %s %s with %s at %.3f %.3f um" $bit \
      [string map {\\ {}} [$tie getName]] [[$tie getMaster] getName] [$partner getName] \
      [expr {double($x) / [$::block getDbUnitsPerMicron]}] [expr {double($y) / [$::block getDbUnitsPerMicron]}]]
  }
}

# check of the pairs
# each tie must still abut its partner of the other level in one row, both
# fixed and held, with the partner's output open. With REVISION_VIAS the bit
# net must also reach over the partner's pin in metal, short of one via
proc revision_check {} {
  set vias [expr {[info exists ::env(REVISION_VIAS)] && $::env(REVISION_VIAS) ne ""}]
  if {$vias && [info commands revision_metal_faults] eq ""} {
    uplevel #0 [list source [file join $::revision_folder revision_vias.tcl]]
  }
  set faults {}
  dict for {bit tie} [revision_find] {
    set level [expr {[string match TIEHI* [[$tie getMaster] getName]] ? "lo" : "hi"}]
    set partner [$::block findInst revision_${bit}_tie$level]
    if {$partner eq "NULL"} {
      lappend faults "revision bit $bit has no revision_${bit}_tie$level"
      continue
    }
    set box [$tie getBBox]
    set other [$partner getBBox]
    if {[$box yMin] != [$other yMin] || ([$box xMax] != [$other xMin] && [$other xMax] != [$box xMin])} {
      lappend faults "revision bit $bit: [$partner getName] does not abut its tie"
    }
    foreach inst [list $tie $partner] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
      }
      if {![$inst isDoNotTouch]} {
        lappend faults "[$inst getName] is not dont_touch"
      }
    }
    foreach iterm [$partner getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend faults "[$partner getName] drives [[$iterm getNet] getName]"
      }
    }
    if {$vias} {
      lassign [revision_metal_faults $bit $tie] metal_faults rows
      lappend faults {*}$metal_faults
      foreach row $rows {
        puts [revision_line $row]
      }
    }
  }
  if {[llength $faults] > 0} {
    error "revision ties: [join $faults {; }]"
  }
  puts "revision ties: 8 pairs abut, fixed and held"
  if {$vias} {
    puts "revision vias: each bit net reaches over both pins, with a via onto its tie alone"
  }
}
