set spare_dbu [$::block getDbUnitsPerMicron]
set spare_reach $::env(SPARE_REACH)
set spare_vt $::env(SPARE_VT)

# kinds of a group
# inputs are tied to the state of least leakage at SS, where the cells leak
# about 12 times more than at TT. The flop's clock is tied low, which keeps it
# off both trees. The kit has no multiplexer, so mux2 is an AO22 whose select
# takes the group's inverter or a complement that the netlist already has
set spare_kinds {
  flop  SDFHx1  {D lo SI lo SE lo CLK lo}
  xor2  XOR2x1  {A lo B lo}
  mux2  AO22x1  {A1 hi A2 hi B1 hi B2 hi}
  ao21  AO21x1  {A1 hi A2 hi B hi}
  nand2 NAND2x1 {A lo B lo}
  nor2  NOR2x1  {A hi B hi}
  buf   BUFx2   {A hi}
  inv   INVx1   {A lo}
  tiehi TIEHIx1 {}
  tielo TIELOx1 {}
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::spare_vt]
  if {$master eq "NULL"} {
    error "the kit has no ${name}_ASAP7_75t_$::spare_vt"
  }
  return $master
}

proc spare_is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
                && ![string match spare_* [$inst getName]]}]
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_nearest {x y centres} {
  set best Inf
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc spare_group_name {region index} {
  regsub {_(\d+)$} $region {\1} base
  return ${base}_$index
}

# regions and their logic
set spare_regions {}
set spare_boxes [dict create]
foreach region [$::block getRegions] {
  set name [$region getName]
  set box [lindex [$region getBoundaries] 0]
  lappend spare_regions $name
  dict set spare_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set spare_logic {}
set spare_counts [dict create]
foreach inst [$::block getInsts] {
  if {![spare_is_logic $inst]} {
    continue
  }
  set group [$inst getGroup]
  set region [expr {$group eq "NULL" ? "" : [$group getName]}]
  lappend spare_logic [concat [spare_centre $inst] [list $region]]
  dict incr spare_counts $region
}
set spare_cells_per_group [expr {[llength $spare_kinds] / 3}]

# group centres
# a region is cut into nx by ny tiles of the shortest half perimeter, one
# group at the centre of each, and the count grows until every logic cell
# lies within reach of a centre
proc spare_tiles {box count} {
  lassign $box lx ly ux uy
  set width [expr {$ux - $lx}]
  set height [expr {$uy - $ly}]
  set best {}
  for {set nx 1} {$nx <= $count} {incr nx} {
    set ny [expr {int(ceil(double($count) / $nx))}]
    set cost [expr {$width / double($nx) + $height / double($ny)}]
    if {$best eq "" || $cost < [lindex $best 0] - 1e-9} {
      set best [list $cost $nx $ny]
    }
  }
  lassign $best cost nx ny
  set centres {}
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      lappend centres [list [expr {$lx + ($i + 0.5) * $width / $nx}] [expr {$ly + ($j + 0.5) * $height / $ny}]]
    }
  }
  return $centres
}

set spare_plan [dict create]
foreach region $spare_regions {
  set count [expr {[dict exists $spare_counts $region] ? [dict get $spare_counts $region] : 0}]
  set groups [expr {round($count * $::env(SPARE_SHARE) / 100.0 / $spare_cells_per_group)}]
  dict set spare_plan $region $groups
}
set spare_open {}

proc spare_planned_centres {} {
  set centres $::spare_open
  dict for {region groups} $::spare_plan {
    if {$groups > 0} {
      lappend centres {*}[spare_tiles [dict get $::spare_boxes $region] $groups]
    }
  }
  return $centres
}

set reach_dbu [expr {$spare_reach * $spare_dbu}]
while {1} {
  set centres [spare_planned_centres]
  set worst 0
  set worst_cell {}
  foreach cell $spare_logic {
    lassign $cell x y region
    set distance [spare_nearest $x $y $centres]
    if {$distance > $worst} {
      set worst $distance
      set worst_cell $cell
    }
  }
  if {$worst <= $reach_dbu} {
    break
  }
  lassign $worst_cell x y region
  if {$region ne ""} {
    dict incr spare_plan $region
    continue
  }
  # logic outside the regions gets a group at the centroid of the uncovered
  # cells near the worst one
  set sum_x 0
  set sum_y 0
  set near 0
  foreach cell $spare_logic {
    lassign $cell cx cy cregion
    if {$cregion eq "" && abs($cx - $x) + abs($cy - $y) <= $reach_dbu
        && [spare_nearest $cx $cy $centres] > $reach_dbu} {
      incr sum_x $cx
      incr sum_y $cy
      incr near
    }
  }
  lappend spare_open [list [expr {$sum_x / $near}] [expr {$sum_y / $near}]]
}

# free sites
set spare_rows [dict create]
foreach row [$::block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
    [[$row getSite] getWidth] [$box yMax]]
}
set spare_taken [dict create]

set spare_row_ys [lsort -integer [dict keys $spare_rows]]
set spare_row_base [lindex $spare_row_ys 0]
set spare_row_height [expr {[lindex $spare_row_ys 1] - $spare_row_base}]

proc spare_take {lx ly ux uy} {
  set first [expr {max(0, ($ly - $::spare_row_base) / $::spare_row_height)}]
  set last [expr {($uy - $::spare_row_base - 1) / $::spare_row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend ::spare_taken [expr {$::spare_row_base + $index * $::spare_row_height}] [list $lx $ux]
  }
}

foreach inst [$::block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$::block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# gaps of one row between low and high, with the cells taken in it
proc spare_gaps {y low high} {
  set taken [expr {[dict exists $::spare_taken $y] ? [lsort -integer -index 0 [dict get $::spare_taken $y]] : {}}]
  set gaps {}
  set start $low
  foreach span $taken {
    lassign $span from to
    if {$to <= $start} {
      continue
    }
    if {$from >= $high} {
      break
    }
    if {$from > $start} {
      lappend gaps [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend gaps [list $start $high]
  }
  return $gaps
}

# nearest free spot of a master to x y, inside the box of its region, or
# outside every region for a group of the open area
proc spare_spot {master x y region} {
  set width [$master getWidth]
  set height [$master getHeight]
  if {$region ne ""} {
    lassign [dict get $::spare_boxes $region] box_lx box_ly box_ux box_uy
  } else {
    lassign [list -Inf -Inf Inf Inf] box_lx box_ly box_ux box_uy
  }
  set best {}
  for {set window [expr {5 * $::spare_dbu}]} {$best eq "" && $window < 200 * $::spare_dbu} \
      {set window [expr {$window * 2}]} {
    dict for {row_y segments} $::spare_rows {
      if {abs($row_y + $height / 2 - $y) > $window || $row_y < $box_ly || $row_y + $height > $box_uy} {
        continue
      }
      foreach segment $segments {
        lassign $segment seg_lx seg_ux orient site
        set low [expr {max($seg_lx, $box_lx)}]
        set high [expr {min($seg_ux, $box_ux)}]
        set spans [list [list $low $high]]
        if {$region eq ""} {
          set spans [spare_outside_regions $row_y [expr {$row_y + $height}] $low $high]
        }
        foreach span $spans {
          foreach gap [spare_gaps $row_y {*}$span] {
            lassign $gap gap_lx gap_ux
            set first [expr {$seg_lx + int(ceil(double($gap_lx - $seg_lx) / $site)) * $site}]
            set last [expr {$seg_lx + int(floor(double($gap_ux - $width - $seg_lx) / $site)) * $site}]
            if {$last < $first} {
              continue
            }
            set spot [expr {$seg_lx + round(double($x - $width / 2 - $seg_lx) / $site) * $site}]
            set spot [expr {min(max($spot, $first), $last)}]
            set cost [expr {abs($spot + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $spot $row_y $orient]
            }
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free site for [$master getName] near [expr {$x / $::spare_dbu}] [expr {$y / $::spare_dbu}] um"
  }
  return [lrange $best 1 end]
}

# parts of a row span that no region covers
proc spare_outside_regions {bottom top low high} {
  set spans [list [list $low $high]]
  dict for {name box} $::spare_boxes {
    lassign $box lx ly ux uy
    if {$ly >= $top || $uy <= $bottom} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span from to
      if {$lx > $from} {
        lappend next [list $from [expr {min($to, $lx)}]]
      }
      if {$ux < $to} {
        lappend next [list [expr {max($from, $ux)}] $to]
      }
    }
    set spans {}
    foreach span $next {
      if {[lindex $span 1] > [lindex $span 0]} {
        lappend spans $span
      }
    }
  }
  return $spans
}

# groups
proc spare_make_group {name region x y} {
  set group [expr {$region eq "" ? "NULL" : [$::block findGroup $region]}]
  set ties [dict create]
  foreach level {hi lo} {
    dict set ties $level [odb::dbNet_create $::block spare_${name}_$level]
  }
  set made {}
  foreach {kind cell pins} $::spare_kinds {
    set master [spare_master $cell]
    set inst [odb::dbInst_create $::block $master spare_${name}_$kind]
    lassign [spare_spot $master $x $y $region] spot_x spot_y orient
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    foreach {pin level} $pins {
      [$inst findITerm $pin] connect [dict get $ties $level]
    }
    lappend made $inst
  }
  [[$::block findInst spare_${name}_tiehi] findITerm H] connect [dict get $ties hi]
  [[$::block findInst spare_${name}_tielo] findITerm L] connect [dict get $ties lo]
  return $made
}

set spare_made {}
dict for {region groups} $spare_plan {
  if {$groups == 0} {
    continue
  }
  set index 0
  foreach centre [spare_tiles [dict get $spare_boxes $region] $groups] {
    lappend spare_made [spare_group_name $region $index] $region $centre
    incr index
  }
}
set index 0
foreach centre $spare_open {
  lappend spare_made open_$index "" $centre
  incr index
}

set spare_insts {}
set spare_nets {}
foreach {name region centre} $spare_made {
  lappend spare_insts {*}[spare_make_group $name $region {*}$centre]
  lappend spare_nets spare_${name}_hi spare_${name}_lo
}
global_connect
foreach inst $spare_insts {
  set_dont_touch [$inst getName]
}
foreach net $spare_nets {
  set_dont_touch $net
}
puts [format "spare cells: %d groups of %d cells, %d in the open area" \
  [expr {[llength $spare_made] / 3}] $spare_cells_per_group [llength $spare_open]]

# report after legalization
proc spare_report {file} {
  set dbu [$::block getDbUnitsPerMicron]
  set kinds {}
  foreach {kind cell pins} $::spare_kinds {
    lappend kinds $kind
  }
  set pattern "^spare_(.+)_([join $kinds |])\$"
  set members [dict create]
  set area 0.0
  set faults {}
  set logic {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp $pattern $name -> group kind]} {
      if {[spare_is_logic $inst]} {
        lappend logic $inst
      }
      continue
    }
    dict lappend members $group $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend faults "$name is unplaced"
      continue
    }
    set box [$inst getBBox]
    set region [$inst getGroup]
    if {$region ne "NULL"} {
      lassign [dict get $::spare_boxes [$region getName]] lx ly ux uy
      if {[$box xMin] < $lx || [$box yMin] < $ly || [$box xMax] > $ux || [$box yMax] > $uy} {
        lappend faults "$name lies outside its region [$region getName]"
      }
    } else {
      dict for {other bounds} $::spare_boxes {
        lassign $bounds lx ly ux uy
        if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
          lappend faults "$name lies in region $other without joining it"
        }
      }
    }
  }

  set centres {}
  set rows {}
  foreach group [lsort -dictionary [dict keys $members]] {
    set insts [dict get $members $group]
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [spare_centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $insts]}]
    set y [expr {$sum_y / [llength $insts]}]
    lappend centres [list $x $y]
    set region [[lindex $insts 0] getGroup]
    lappend rows [list $group [expr {$region eq "NULL" ? "none" : [$region getName]}] \
      [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] [llength $insts]]
  }

  set worst 0
  set worst_name ""
  foreach inst $logic {
    set distance [spare_nearest {*}[spare_centre $inst] $centres]
    if {$distance > $worst} {
      set worst $distance
      set worst_name [$inst getName]
    }
  }
  set worst [expr {double($worst) / $dbu}]

  set fanout 0
  foreach group [dict keys $members] {
    foreach level {hi lo} {
      set net [$::block findNet spare_${group}_$level]
      if {$net eq "NULL"} {
        lappend faults "spare_${group}_$level is missing"
        continue
      }
      set fanout [expr {max($fanout, [llength [$net getITerms]] - 1)}]
    }
  }

  set out [open $file w]
  puts $out ".. list-table:: Spare groups"
  puts $out "   :header-rows: 1"
  puts $out "   :widths: 22 22 20 20 16"
  puts $out ""
  foreach row [concat [list {Group Region {x, um} {y, um} Cells}] $rows] {
    set first 1
    foreach value $row {
      puts $out [expr {$first ? "   * - $value" : "     - $value"}]
      set first 0
    }
  }
  close $out

  set cells [tcl::mathop::+ 0 {*}[lmap row $rows {lindex $row 4}]]
  puts [format "spare cells: %d in %d groups, %.2f um2, worst distance %.2f um (%s), largest tie fanout %d" \
    $cells [llength $rows] $area $worst $worst_name $fanout]
  if {$worst > $::spare_reach} {
    lappend faults [format "%s is %.2f um from the nearest spare group, over %s um" $worst_name $worst $::spare_reach]
  }
  if {[llength $faults] > 0} {
    error "spare cells: [join [lrange $faults 0 9] {; }]"
  }
}
