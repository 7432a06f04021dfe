set spare_dbu [$::block getDbUnitsPerMicron]
set spare_reach $::env(SPARE_REACH)
set spare_vt $::env(SPARE_VT)

# kinds of a group
# inputs are tied to the level at which the slow Liberty gives the cell its
# least leakage, which for the XOR2 is A high and B low. The flop's clock is
# tied low, which keeps it off both trees. The clock buffer is the smallest
# buffer of the trees, in their flavour, so that a change can add a leaf that
# matches the tree's own buffers
set spare_clock_buffer [lindex $::env(CTS_BUFFERS) 0]
set spare_kinds [list \
  flop   SDFHx1_ASAP7_75t_$spare_vt  {D lo SI lo SE lo CLK lo} \
  xor2   XOR2x1_ASAP7_75t_$spare_vt  {A hi B lo} \
  mux2   AO22x1_ASAP7_75t_$spare_vt  {A1 hi A2 hi B1 hi B2 hi} \
  ao21   AO21x1_ASAP7_75t_$spare_vt  {A1 hi A2 hi B hi} \
  nand2  NAND2x1_ASAP7_75t_$spare_vt {A lo B lo} \
  nor2   NOR2x1_ASAP7_75t_$spare_vt  {A hi B hi} \
  buf    BUFx2_ASAP7_75t_$spare_vt   {A hi} \
  inv1   INVx1_ASAP7_75t_$spare_vt   {A lo} \
  inv2   INVx1_ASAP7_75t_$spare_vt   {A lo} \
  clkbuf $spare_clock_buffer         {A hi} \
  tiehi  TIEHIx1_ASAP7_75t_$spare_vt {} \
  tielo  TIELOx1_ASAP7_75t_$spare_vt {}]
set spare_group_size [expr {[llength $spare_kinds] / 3}]

# release 1.1's count of spare cells, which the base layer keeps at least
set spare_minimum_cells 440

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

proc spare_region_box {name} {
  set box [lindex [[$::block findRegion $name] getBoundaries] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# centres of count groups in a box, on nx by ny tiles of the shortest half
# perimeter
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
      lappend centres [list [expr {round($lx + ($i + 0.5) * $width / $nx)}] \
        [expr {round($ly + ($j + 0.5) * $height / $ny)}]]
    }
  }
  return $centres
}

proc spare_plan_centres {plan open} {
  set centres $open
  dict for {region groups} $plan {
    lappend centres {*}[spare_tiles [spare_region_box $region] $groups]
  }
  return $centres
}

# plan of the groups
# every region, the AXI strip included, holds at least one group. Groups are
# added where the logic per group is largest until the count of cells is
# reached, and then where a logic cell is out of reach
proc spare_plan {} {
  set logic {}
  set counts [dict create]
  foreach region [$::block getRegions] {
    dict set counts [$region getName] 0
  }
  foreach inst [$::block getInsts] {
    if {![spare_is_logic $inst]} {
      continue
    }
    set group [$inst getGroup]
    set region [expr {$group eq "NULL" ? "" : [$group getName]}]
    lappend logic [concat [spare_centre $inst] [list $region]]
    if {$region ne ""} {
      dict incr counts $region
    }
  }
  # the port buffers come with the clock trees, after the spares, and stand
  # at their pins, so every signal pin counts as a cell outside the regions
  foreach term [$::block getBTerms] {
    if {[$term getSigType] ne "SIGNAL" || [$term getName] in {clk axi_clk}} {
      continue
    }
    set box [$term getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] ""]
  }

  set plan [dict create]
  set total 0
  dict for {region count} $counts {
    set groups [expr {max(1, round($count * $::env(SPARE_SHARE) / 100.0 / $::spare_group_size))}]
    dict set plan $region $groups
    incr total $groups
  }
  while {$total * $::spare_group_size < $::spare_minimum_cells} {
    set fullest ""
    dict for {region groups} $plan {
      set load [expr {double([dict get $counts $region]) / $groups}]
      if {$fullest eq "" || $load > [lindex $fullest 1]} {
        set fullest [list $region $load]
      }
    }
    dict incr plan [lindex $fullest 0]
    incr total
  }

  # the plan keeps a micrometre in hand for the legalizer, which moves the
  # cells of a group and so its centre
  set open {}
  set reach [expr {($::spare_reach - 1) * $::spare_dbu}]
  while {1} {
    set centres [spare_plan_centres $plan $open]
    set worst 0
    set worst_cell {}
    foreach cell $logic {
      set distance [spare_nearest [lindex $cell 0] [lindex $cell 1] $centres]
      if {$distance > $worst} {
        set worst $distance
        set worst_cell $cell
      }
    }
    if {$worst <= $reach} {
      break
    }
    lassign $worst_cell x y region
    if {$region ne ""} {
      dict incr plan $region
      continue
    }
    # logic outside the regions gets a group at the centroid of the cells
    # out of reach around the worst one
    set sum_x 0
    set sum_y 0
    set near 0
    foreach cell $logic {
      lassign $cell cell_x cell_y cell_region
      if {$cell_region eq "" && abs($cell_x - $x) + abs($cell_y - $y) <= $reach
          && [spare_nearest $cell_x $cell_y $centres] > $reach} {
        incr sum_x $cell_x
        incr sum_y $cell_y
        incr near
      }
    }
    lappend open [list [expr {$sum_x / $near}] [expr {$sum_y / $near}]]
  }
  return [list $plan $open]
}

# cells of a group
# the cells are set side by side in the row nearest the centre, and the
# legalizer that follows moves them to the nearest free sites inside their
# region
proc spare_make_group {name region x y} {
  set group [expr {$region eq "" ? "NULL" : [$::block findGroup $region]}]
  if {$group eq "NULL" && [info exists ::env(REGION_FILL)] && $::env(REGION_FILL) eq "tiled"} {
    set group [lindex [nearest_region $x $y] 0]
  }
  set ties [dict create]
  foreach level {hi lo} {
    dict set ties $level [odb::dbNet_create $::block spare_${name}_$level]
  }
  set row [lindex [$::block getRows] 0]
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set origin_y [[$row getBBox] yMin]
  set row_y [expr {$origin_y + int(round(double($y - $origin_y - $height / 2) / $height)) * $height}]
  set width 0
  foreach {kind cell pins} $::spare_kinds {
    incr width [[[ord::get_db] findMaster $cell] getWidth]
  }
  set spot_x [expr {(($x - $width / 2) / $site) * $site}]
  set made {}
  foreach {kind cell pins} $::spare_kinds {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "the kit has no $cell"
    }
    set inst [odb::dbInst_create $::block $master spare_${name}_$kind]
    $inst setLocation $spot_x $row_y
    $inst setPlacementStatus PLACED
    incr spot_x [$master getWidth]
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

proc spare_group_name {region index} {
  regsub {_(\d+)$} $region {\1} base
  return ${base}_$index
}

proc spare_place {} {
  lassign [spare_plan] plan open
  set made {}
  dict for {region groups} $plan {
    set index 0
    foreach centre [spare_tiles [spare_region_box $region] $groups] {
      lappend made [spare_group_name $region $index] $region $centre
      incr index
    }
  }
  set index 0
  foreach centre $open {
    lappend made open_$index "" $centre
    incr index
  }

  foreach {name region centre} $made {
    foreach inst [spare_make_group $name $region {*}$centre] {
      $inst setDoNotTouch 1
    }
    foreach level {hi lo} {
      [$::block findNet spare_${name}_$level] setDoNotTouch 1
    }
  }
  puts [format "spare cells: %d groups of %d cells, %d of them outside the regions" \
    [expr {[llength $made] / 3}] $::spare_group_size [llength $open]]
}

# leaves of the clk tree
# the walk runs from the port through buffers and stops at clock gates, so a
# leaf is an ungated net of the tree that clocks flops directly. With the
# traced rule a spare clock buffer is a load of its leaf, which may clock
# nothing else
proc spare_clock_leaves {} {
  set leaves {}
  set pending [list [[$::block findBTerm clk] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$::spare_traced && [string match spare_*_clkbuf [$inst getName]]} {
        incr flops
      } elseif {[string match BUF* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$iterm isClocked] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr flops
      }
    }
    if {$flops > 0 && [llength [$net getBTerms]] == 0 && ![spare_port_leaf $net]} {
      lappend leaves $net
    }
  }
  return $leaves
}

# leaves of port registers and of the reset synchronizer
# their clocks set the port budgets and the reset's timing, so no spare load
# joins them. A register is a port register where a port, or a port's buffer,
# is on a net of its own pins. The traced rule also follows each such net
# through the buffers and inverters that the hold and timing repairs put
# between a port and its register, from an input back to its driver and from
# an output on to its loads, and leaves out the scan enable, which reaches
# every flop through its buffer tree
set spare_traced [expr {[info exists ::env(SPARE_CLOCK_LEAF)] && $::env(SPARE_CLOCK_LEAF) eq "traced"}]

# with the leaf reach, the clock buffer's input must also lie within the
# groups' reach of the nearest other pin of its leaf
set spare_leaf_reach [expr {[info exists ::env(SPARE_LEAF_REACH)] && [string is true -strict $::env(SPARE_LEAF_REACH)]}]

proc spare_is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc spare_port_net {net output} {
  set pending [list $net]
  set seen [dict create $net 1]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach neighbour [$net getITerms] {
      set inst [$neighbour getInst]
      if {[regexp {^(input|output)\d+$} [$inst getName]]} {
        return 1
      }
      if {!$::spare_traced || ![spare_is_repeater $inst]
          || ($output ? ![$neighbour isInputSignal] : ![$neighbour isOutputSignal])} {
        continue
      }
      foreach pin [$inst getITerms] {
        set next [$pin getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" && [$pin isInputSignal] != $output
            && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend pending $next
        }
      }
    }
  }
  return 0
}

proc spare_port_register {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isClocked] || [$inst isBlock]} {
      continue
    }
    if {[string match *u_reset_sync* [$inst getName]]} {
      return [$inst getName]
    }
    foreach pin [$inst getITerms] {
      set other [$pin getNet]
      if {$pin eq $iterm || $other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
        continue
      }
      if {$::spare_traced && [[$pin getMTerm] getName] eq "SE"} {
        continue
      }
      if {[spare_port_net $other [$pin isOutputSignal]]} {
        return [$inst getName]
      }
    }
  }
  return ""
}

proc spare_port_leaf {net} {
  return [expr {[spare_port_register $net] ne ""}]
}

# points of the leaves' own pins, spares left out
# with the traced rule the pins of spare cells and the leaf's driver count too,
# but never the pin that is measured
proc spare_leaf_pins {leaves {measured ""}} {
  set pins {}
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {$::spare_traced ? $iterm ne $measured : ![string match spare_* [[$iterm getInst] getName]]} {
        lappend pins [lrange [$iterm getAvgXY] 1 2] $net
      }
    }
  }
  return $pins
}

# spare flops on the tree
# with the traced rule few ungated leaves of the tree clock no port register,
# so the tree is built with each group's spare flop as a sink of clk. Every
# group then has a leaf beside it, for its clock buffer, and the flop's clock
# is tied low again once the buffer is on. The tree builder stops on a
# dont_touch flop, so the flops are free while it runs
proc spare_flops_clock {on} {
  set clock [[$::block findBTerm clk] getNet]
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_(.+)_flop$} [$inst getName] -> group]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set tie [$::block findNet spare_${group}_lo]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    $pin disconnect
    $pin connect [expr {$on ? $clock : $tie}]
    $tie setDoNotTouch 1
    $inst setDoNotTouch [expr {!$on}]
  }
}

proc spare_flops_keep {} {
  foreach inst [$::block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

proc spare_nearest_leaf {iterm pins {full {}}} {
  lassign [$iterm getAvgXY] found x y
  set best [list "" Inf]
  foreach {point net} $pins {
    if {[$net getName] in $full} {
      continue
    }
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return $best
}

proc spare_reach_pairs {buffers leaves most} {
  set reach [expr {$::spare_reach * $::spare_dbu}]
  set points [dict create]
  foreach net $leaves {
    dict set points $net {}
    foreach iterm [$net getITerms] {
      if {![string match spare_*_flop [[$iterm getInst] getName]]} {
        dict lappend points $net [lrange [$iterm getAvgXY] 1 2]
      }
    }
  }
  set placed [dict create]
  set load [dict create]
  set open $buffers
  while {[llength $open] > 0} {
    set best {}
    set over {}
    foreach inst $open {
      lassign [[$inst findITerm A] getAvgXY] found x y
      foreach net $leaves {
        set distance [spare_nearest $x $y [dict get $points $net]]
        set full [expr {[dict exists $load $net] && [dict get $load $net] >= $most}]
        set pair [list $inst $net $distance]
        if {!$full && ($best eq "" || $distance < [lindex $best 2])} {
          set best $pair
        }
        if {$over eq "" || $distance < [lindex $over 2]} {
          set over $pair
        }
      }
    }
    if {$best eq "" || ([lindex $best 2] > $reach && [lindex $over 2] <= $reach)} {
      set best $over
      puts [format "spare clock buffer %s on %s over its count, %.2f um from a pin of the leaf" \
        [[lindex $best 0] getName] [[lindex $best 1] getName] [expr {double([lindex $best 2]) / $::spare_dbu}]]
    }
    lassign $best inst net distance
    dict set placed $inst [list $net $distance]
    dict incr load $net
    lassign [[$inst findITerm A] getAvgXY] found x y
    dict lappend points $net [list $x $y]
    set open [lsearch -all -inline -not -exact $open $inst]
  }
  return $placed
}

# spare clock buffers on leaves
# each group's clock buffer leaves its tie for the ungated leaf of clk with the
# pin nearest to its input, so that a metal change can clock new flops from
# its output. A leaf takes at most four, so that no leaf's arrival moves far.
# The traced rule leaves fewer leaves, each spread over more of the core by the
# spare flops that it was built for, and they take at most six
proc spare_clock_connect {} {
  set leaves [spare_clock_leaves]
  if {[llength $leaves] == 0} {
    error "the tree of clk has no ungated leaf that clocks flops"
  }
  set buffers {}
  foreach inst [$::block getInsts] {
    if {[string match spare_*_clkbuf [$inst getName]]} {
      lappend buffers $inst
    }
  }
  set most [expr {$::spare_traced ? 6 : 4}]
  set pins [spare_leaf_pins $leaves]

  # the traced rule takes the pairs of buffer and leaf from the nearest on, so
  # that a full leaf sends away the buffer that loses least. With the leaf
  # reach, the spare flops, which leave the tree after this, are no pins of
  # their leaves, and each buffer joined counts as one for the next, so that a
  # group reaches a leaf through a neighbour on it. A buffer then goes over a
  # leaf's count only where no leaf with room lies within reach
  if {$::spare_traced && $::spare_leaf_reach} {
    set placed [spare_reach_pairs $buffers $leaves $most]
  } elseif {$::spare_traced} {
    set pairs {}
    foreach inst $buffers {
      foreach net $leaves {
        lappend pairs [list $inst $net [lindex [spare_nearest_leaf [$inst findITerm A] [spare_leaf_pins [list $net]]] 1]]
      }
    }
    set placed [dict create]
    set load [dict create]
    foreach pair [lsort -real -index 2 $pairs] {
      lassign $pair inst net distance
      set name [$net getName]
      if {![dict exists $placed $inst] && (![dict exists $load $name] || [dict get $load $name] < $most)} {
        dict set placed $inst [list $net $distance]
        dict incr load $name
      }
    }
  }

  set used [dict create]
  set count 0
  set farthest 0
  foreach inst $buffers {
    set input [$inst findITerm A]
    if {$::spare_traced} {
      lassign [expr {[dict exists $placed $inst] ? [dict get $placed $inst] : {"" Inf}}] leaf distance
    } else {
      set full [dict keys [dict filter $used script {leaf load} {expr {$load >= $most}}]]
      lassign [spare_nearest_leaf $input $pins $full] leaf distance
    }
    if {$leaf eq ""} {
      error "no leaf of clk has room for [$inst getName]"
    }
    set tie [$input getNet]
    $inst setDoNotTouch 0
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      $input disconnect
      $tie setDoNotTouch 1
    }
    $input connect $leaf
    $inst setDoNotTouch 1
    dict incr used [$leaf getName]
    incr count
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "spare clock buffers: %d on %d of %d leaves of clk, at most %d a leaf, the farthest %.2f um from a pin of its leaf" \
    $count [dict size $used] [llength $leaves] $most [expr {double($farthest) / $::spare_dbu}]]
}

# table and check of the spares
# each group must hold every kind once, inside the region that it joined, with
# inputs on its own ties, outputs open, the flop's clock low and nothing
# released for repair, and every logic cell must lie within reach of a group
# that holds each kind. With clock_leaf the clock buffer's input must be on an
# ungated leaf of clk instead of its tie
proc spare_check {file {clock_leaf 0}} {
  set dbu $::spare_dbu
  if {$clock_leaf} {
    set leaves [spare_clock_leaves]
    set leaf_of [dict create]
  }
  set cells [dict create]
  set levels [dict create]
  foreach {kind cell pins} $::spare_kinds {
    dict set cells $kind $cell
    dict set levels $kind $pins
  }
  set pattern "^spare_(.+_\[0-9\]+)_([join [dict keys $cells] |])\$"
  set members [dict create]
  set logic {}
  set faults {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp $pattern $name -> group kind]} {
      if {[spare_is_logic $inst]} {
        lappend logic $inst
      }
      continue
    }
    dict set members $group $kind $inst
    if {[[$inst getMaster] getName] ne [dict get $cells $kind]} {
      lappend faults "$name is a [[$inst getMaster] getName], not a [dict get $cells $kind]"
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend faults "$name is unplaced"
    }
    if {![$inst isDoNotTouch]} {
      lappend faults "$name is not dont_touch"
    }
    set box [$inst getBBox]
    set region [$inst getGroup]
    if {$region ne "NULL"} {
      lassign [spare_region_box [$region getName]] lx ly ux uy
      if {[$box xMin] < $lx || [$box yMin] < $ly || [$box xMax] > $ux || [$box yMax] > $uy} {
        lappend faults "$name lies outside its region [$region getName]"
      }
    } else {
      foreach other [$::block getRegions] {
        lassign [spare_region_box [$other getName]] lx ly ux uy
        if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
          lappend faults "$name lies in region [$other getName] without joining it"
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        set expected [expr {$kind eq "tiehi" ? "spare_${group}_hi" : $kind eq "tielo" ? "spare_${group}_lo" : ""}]
        if {$expected eq "" && $net ne "NULL"} {
          lappend faults "$name drives [$net getName]"
        } elseif {$expected ne "" && ($net eq "NULL" || [$net getName] ne $expected)} {
          lappend faults "$name does not drive $expected"
        }
        continue
      }
      if {$clock_leaf && $kind eq "clkbuf" && $pin eq "A"} {
        set register [expr {$net eq "NULL" ? "" : [spare_port_register $net]}]
        if {$::spare_traced && $register ne ""} {
          lappend faults "pin A of $name is on [$net getName], which clocks the port register $register"
        } elseif {$net eq "NULL" || $net ni $leaves} {
          lappend faults "pin A of $name is on [expr {$net eq "NULL" ? "no net" : [$net getName]}],\
            not on an ungated leaf of clk"
        } else {
          set distance [lindex [spare_nearest_leaf $iterm [spare_leaf_pins [list $net] $iterm]] 1]
          dict set leaf_of $group [list [$net getName] [format %.2f [expr {double($distance) / $dbu}]]]
          if {$::spare_leaf_reach && double($distance) / $dbu > $::spare_reach} {
            lappend faults [format "pin A of %s is %.2f um from the nearest other pin of %s, over %s um" \
              $name [expr {double($distance) / $dbu}] [$net getName] $::spare_reach]
          }
        }
        continue
      }
      set level [expr {[dict exists [dict get $levels $kind] $pin] ? [dict get $levels $kind $pin] : ""}]
      if {$level eq "" || $net eq "NULL" || [$net getName] ne "spare_${group}_$level"} {
        lappend faults "pin $pin of $name is not tied [expr {$level eq "" ? "" : "$level "}]in its group"
      }
    }
  }
  foreach group [dict keys $members] {
    foreach level {hi lo} {
      set net [$::block findNet spare_${group}_$level]
      if {$net eq "NULL"} {
        lappend faults "spare_${group}_$level is missing"
      } elseif {![$net isDoNotTouch]} {
        lappend faults "spare_${group}_$level is not dont_touch"
      }
    }
  }

  # groups
  set rows {}
  set centres [dict create]
  set regions_held {}
  foreach group [lsort -dictionary [dict keys $members]] {
    set insts [dict values [dict get $members $group]]
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [spare_centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
    foreach kind [dict keys [dict get $members $group]] {
      dict lappend centres $kind $centre
    }
    set missing {}
    foreach kind [dict keys $cells] {
      if {![dict exists $members $group $kind]} {
        lappend missing $kind
      }
    }
    if {[llength $missing] > 0} {
      lappend faults "group $group has no [join $missing {, }]"
    }
    set region [[lindex $insts 0] getGroup]
    set region [expr {$region eq "NULL" ? "none" : [$region getName]}]
    lappend regions_held $region
    set row [list $group $region [format %.2f [expr {double([lindex $centre 0]) / $dbu}]] \
      [format %.2f [expr {double([lindex $centre 1]) / $dbu}]] [llength $insts]]
    if {$clock_leaf} {
      lappend row {*}[expr {[dict exists $leaf_of $group] ? [dict get $leaf_of $group] : {none -}}]
    }
    lappend rows $row
  }
  foreach region [$::block getRegions] {
    if {[$region getName] ni $regions_held} {
      lappend faults "region [$region getName] holds no spare group"
    }
  }
  set count [tcl::mathop::+ 0 {*}[lmap row $rows {lindex $row 4}]]
  if {$count < $::spare_minimum_cells} {
    lappend faults "$count spare cells, fewer than $::spare_minimum_cells"
  }

  # reach of each kind
  set kind_rows {}
  foreach kind [dict keys $cells] {
    set kind_centres [expr {[dict exists $centres $kind] ? [dict get $centres $kind] : {}}]
    set worst 0
    set worst_name ""
    foreach inst $logic {
      set distance [spare_nearest {*}[spare_centre $inst] $kind_centres]
      if {$distance > $worst} {
        set worst $distance
        set worst_name [$inst getName]
      }
    }
    set worst [expr {double($worst) / $dbu}]
    if {$worst > $::spare_reach} {
      lappend faults [format "%s is %.2f um from the nearest %s, over %s um" $worst_name $worst $kind $::spare_reach]
    }
    lappend kind_rows [list $kind [dict get $cells $kind] [llength $kind_centres] [format %.2f $worst] \
      [string map {\\ {}} $worst_name]]
  }

  set group_widths {22 22 20 20 16}
  set group_header {Group Region {x, um} {y, um} Cells}
  if {$clock_leaf} {
    set group_widths {16 14 10 10 8 28 14}
    lappend group_header {Clock leaf} {Leaf distance, um}
  }
  set out [open $file w]
  foreach {title widths header table} [list \
      "Spare groups" $group_widths $group_header $rows \
      "Spare kinds" {12 26 12 16 34} {Kind Cell Count {Worst reach, um} {Farthest logic cell}} $kind_rows] {
    puts $out ".. list-table:: $title"
    puts $out "   :header-rows: 1"
    puts $out "   :widths: $widths"
    puts $out ""
    foreach row [concat [list $header] $table] {
      set first 1
      foreach value $row {
        puts $out [expr {$first ? "   * - $value" : "     - $value"}]
        set first 0
      }
    }
    puts $out ""
  }
  close $out

  set worst_reach [tcl::mathfunc::max {*}[lmap row $kind_rows {lindex $row 3}]]
  puts [format "spare cells: %d in %d groups, worst reach %.2f um" $count [llength $rows] $worst_reach]
  if {[llength $faults] > 0} {
    error "spare cells: [join [lrange $faults 0 9] {; }]"
  }
}
