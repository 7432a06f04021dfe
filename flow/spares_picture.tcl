set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_names {variable} {
  set names {}
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set file [open $::env($variable)]
    foreach line [split [read $file] "\n"] {
      set name [string trim $line]
      if {$name ne ""} {
        lappend names $name
      }
    }
    close $file
  }
  return $names
}

# spare groups
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+_[0-9]+)_[a-z0-9]+$} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] == 0} {
  error "$::env(PICTURE_DEF) has no spare cells"
}

set used_cells {}
foreach name [read_names SPARES_USED] {
  if {[$block findInst $name] eq "NULL"} {
    error "the spare cell $name is not in $::env(PICTURE_DEF)"
  }
  if {![regexp {^spare_(.+_[0-9]+)_[a-z0-9]+$} $name -> group] || ![dict exists $groups $group]} {
    error "$name is not a spare cell"
  }
  dict set used_cells $name $group
}
set used_groups [lsort -unique [dict values $used_cells]]

set touched_nets {}
foreach name [read_names SPARES_NETS] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the net $name is not in $::env(PICTURE_DEF)"
  }
  lappend touched_nets $net
}

proc group_box {insts} {
  set box {}
  foreach inst $insts {
    set box [merge_box $box [$inst getBBox]]
  }
  return $box
}

proc merge_box {box rect} {
  set corners [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  if {$box eq ""} {
    return $corners
  }
  lassign $box x0 y0 x1 y1
  lassign $corners u0 v0 u1 v1
  return [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] \
    [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
}

# close view area
set close_box {}
dict for {name group} $used_cells {
  set close_box [merge_box $close_box [[$block findInst $name] getBBox]]
}
foreach net $touched_nets {
  set close_box [merge_box $close_box [$net getTermBBox]]
  foreach bterm [$net getBTerms] {
    set close_box [merge_box $close_box [$bterm getBBox]]
  }
}
# a named box, in um, narrows the view to one part of a change that spans the block
if {[info exists ::env(CLOSE_BOX_UM)] && $::env(CLOSE_BOX_UM) ne ""} {
  set close_box [lmap value $::env(CLOSE_BOX_UM) {expr {round($value * $dbu)}}]
}
if {$close_box eq ""} {
  set close_group engine_4
  if {![dict exists $groups $close_group]} {
    set close_group [lindex [lsort -dictionary [dict keys $groups]] 0]
  }
  set close_box [group_box [dict get $groups $close_group]]
}
set margin 5.0
if {[info exists ::env(CLOSE_MARGIN_UM)] && $::env(CLOSE_MARGIN_UM) ne ""} {
  set margin $::env(CLOSE_MARGIN_UM)
}
set die [$block getDieArea]
lassign $close_box x0 y0 x1 y1
set close_area [list \
  [expr {max([$die xMin], $x0 - $margin * $dbu) / double($dbu)}] \
  [expr {max([$die yMin], $y0 - $margin * $dbu) / double($dbu)}] \
  [expr {min([$die xMax], $x1 + $margin * $dbu) / double($dbu)}] \
  [expr {min([$die yMax], $y1 + $margin * $dbu) / double($dbu)}]]

# the legend sits in a strip below the die
set legend_height 6.0
set block_area [list [expr {[$die xMin] / double($dbu)}] \
  [expr {[$die yMin] / double($dbu) - $legend_height}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# highlight 0 is green, 1 yellow and 3 magenta
set unused_highlight 0
set used_highlight 3
set net_highlight 1
set unused_colour "#00ff00"
set used_colour "#ff60ff"
set net_colour "#ffff00"
set unit_colours {
  lane_*[02468] 5
  lane_* 7
  east_* 1
  delay_line 2
  engine 6
  axi 4
}

proc picture_scale {area long_side {density 0}} {
  lassign $area x0 y0 x1 y1
  set long_um [expr {max($x1 - $x0, $y1 - $y0)}]
  set scale [expr {max(double($long_side) / $long_um, $density)}]
  return [expr {min($scale, 4000.0 / $long_um)}]
}

proc save_checked {file area scale} {
  lassign $area x0 y0 x1 y1

  # the viewer only warns when it cannot write the file
  file delete -force $file
  save_image -area $area -width [expr {int(ceil($scale * ($x1 - $x0)))}] $file
  if {![file exists $file] || [file size $file] == 0} {
    error "no picture written to $file"
  }
}

proc shadow_label {x y colour size text {anchor "left center"}} {
  add_label -position [list [expr {$x + $::shadow}] [expr {$y - $::shadow}]] \
    -anchor $anchor -color black -size $size $text
  add_label -position [list $x $y] -anchor $anchor -color $colour -size $size $text
}

# labels of the close view point towards its centre, so that they are not cut off
proc side_label {box y colour text} {
  lassign $box x0 y0 x1 y1
  lassign $::close_area left bottom right top
  if {($x0 + $x1) / 2.0 / $::dbu > ($left + $right) / 2.0} {
    shadow_label [expr {$x0 / double($::dbu) - 0.2}] $y $colour 10 $text "right center"
  } else {
    shadow_label [expr {$x1 / double($::dbu) + 0.2}] $y $colour 10 $text
  }
}

proc draw_spares {} {
  set block [ord::get_db_block]

  # spare cells and touched nets
  dict for {group insts} $::groups {
    foreach inst $insts {
      set name [$inst getName]
      if {[dict exists $::used_cells $name]} {
        gui::highlight_inst $name $::used_highlight
      } else {
        gui::highlight_inst $name $::unused_highlight
      }
    }
  }
  foreach net $::touched_nets {
    gui::highlight_net [$net getName] $::net_highlight
  }

  # close view
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Rulers" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Regions" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
  gui::set_display_controls "Misc/GCell grid" visible false
  gui::set_display_controls "Misc/Manufacturing grid" visible false

  # the layers inside the cells are hidden, so that the cells show as outlines
  gui::set_display_controls "Layers/*" visible false
  foreach layer [[ord::get_db_tech] getLayers] {
    set routing [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2}]
    set cut [expr {[$layer getType] eq "CUT" && [$layer getUpperLayer] ne "NULL"
      && [[$layer getUpperLayer] getRoutingLevel] >= 2}]
    if {$routing || $cut} {
      gui::set_display_controls "Layers/[$layer getName]" visible true
    }
  }

  # focusing on the touched nets hides every other net
  if {[llength $::touched_nets] > 0} {
    foreach net $::touched_nets {
      gui::focus_net $net
    }
  } else {
    gui::set_display_controls "Nets/*" visible false
  }
  set scale [picture_scale $::close_area 1000 20]
  set ::shadow [expr {1.5 / $scale}]
  foreach group $::used_groups {
    set kinds {}
    set insts {}
    dict for {name cell_group} $::used_cells {
      if {$cell_group eq $group} {
        regexp {_([a-z0-9]+)$} $name -> kind
        lappend kinds $kind
        lappend insts [$block findInst $name]
      }
    }
    set box [group_box $insts]
    side_label $box [expr {[lindex $box 1] / double($::dbu) - 0.6}] \
      $::used_colour "spare_${group}: [join $kinds {, }]"
  }
  foreach net $::touched_nets {
    set box [$net getTermBBox]
    side_label [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [expr {[$box yMax] / double($::dbu) + 0.6}] $::net_colour [$net getName]
  }
  if {[dict size $::used_cells] == 0 && [llength $::touched_nets] == 0} {
    side_label $::close_box [expr {[lindex $::close_box 3] / double($::dbu) + 0.5}] \
      $::unused_colour "spare_$::close_group"
  }
  save_checked $::env(CLOSE_OUT) $::close_area $scale
  gui::clear_focus_nets
  gui::clear_labels

  # whole block
  foreach region [$block getRegions] {
    set name [$region getName]
    set colour ""
    foreach {pattern highlight} $::unit_colours {
      if {[string match $pattern $name]} {
        set colour $highlight
        break
      }
    }
    if {$colour eq ""} {
      error "no colour for the unit $name"
    }
    select -type Region -name $name -highlight $colour
  }
  gui::clear_selections

  set scale [picture_scale $::block_area 1000]
  set ::shadow [expr {1.5 / $scale}]

  # one marker per group, with a black rim and shadow so that it reads on every unit
  dict for {group insts} $::groups {
    lassign [group_box $insts] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $::dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $::dbu}]
    if {$group in $::used_groups} {
      set colour $::used_colour
    } else {
      set colour $::unused_colour
    }
    add_label -position [list $x $y] -color black -size 18 "■"
    add_label -position [list $x $y] -color $colour -size 12 "■"
    shadow_label [expr {$x + 1.4}] $y $colour 8 $group
  }

  # a ring around each touched net, which is only a few pixels long at this scale
  foreach net $::touched_nets {
    set box [$net getTermBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    add_label -position [list $x $y] -color $::net_colour -size 26 "○"
  }

  lassign $::block_area x0 y0 x1 y1
  set y [expr {$y0 + $::legend_height / 2.0}]
  add_label -position [list [expr {$x0 + 3}] $y] -anchor "left center" -color $::used_colour -size 11 \
    "■ used spare group ([llength $::used_groups])"
  add_label -position [list [expr {$x0 + 33}] $y] -anchor "left center" -color $::unused_colour -size 11 \
    "■ unused spare group ([expr {[dict size $::groups] - [llength $::used_groups]}])"
  add_label -position [list [expr {$x0 + 66}] $y] -anchor "left center" -color $::net_colour -size 11 \
    "○ touched net ([llength $::touched_nets])"

  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_checked $::env(PICTURE_OUT) $::block_area $scale
}

gui::show draw_spares false
