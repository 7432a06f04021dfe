set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# colour of each unit by highlight group: 1 yellow, 2 cyan, 4 red, 5 dark green,
# 6 purple, 7 blue. the lanes alternate so that neighbouring bands stay apart
set unit_colours {
  lane_*[02468] 5
  lane_* 7
  east_* 1
  delay_line 2
  engine 6
  axi 4
}

set groups [[ord::get_db_block] getGroups]
if {[llength $groups] == 0} {
  error "$::env(PICTURE_DEF) has no unit groups"
}

# highlights need the gui, so the picture is drawn in a hidden session
proc draw_floorplan {} {
  foreach group $::groups {
    set name [$group getName]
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
    select -type Group -name $name -highlight $colour
  }
  gui::clear_selections

  # cells, macros and regions only
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Rulers" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible false
  gui::set_display_controls "Misc/GCell grid" visible false
  gui::set_display_controls "Misc/Manufacturing grid" visible false

  # legend
  # the units' names in their colours, east of the die
  set area {}
  if {[info exists ::env(PICTURE_LEGEND)] && $::env(PICTURE_LEGEND) ne ""} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set right [expr {double([$die xMax]) / $dbu}]
    set top [expr {double([$die yMax]) / $dbu}]
    set y [expr {$top - 4}]
    foreach {text colour} {
      "correction lanes, even" dark_green
      "correction lanes, odd" blue
      "east port registers" yellow
      "delay-line logic" cyan
      "SRAMs" green
      "update engine" purple
      "AXI block" red
    } {
      gui::add_label [expr {$right + 3}] $y $text "bottom left" $colour
      set y [expr {$y - 5}]
    }
    set area [list -area [list 0 0 [expr {$right + 42}] $top]]
  }

  # a fixed scale draws the die and a margin of 2 um at so many pixels a
  # micrometre, so that the pictures of two outlines compare
  set width $::env(PICTURE_WIDTH)
  if {[info exists ::env(PICTURE_SCALE)] && $::env(PICTURE_SCALE) ne "" && $area eq ""} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set right [expr {double([$die xMax]) / $dbu + 2}]
    set top [expr {double([$die yMax]) / $dbu + 2}]
    set area [list -area [list -2 -2 $right $top]]
    set width [expr {round($::env(PICTURE_SCALE) * ($right + 2))}]
  }

  # the viewer only warns when it cannot write the file. the old picture is
  # removed first and the new one is checked
  file delete -force $::env(PICTURE_FILE)
  save_image {*}$area -width $width $::env(PICTURE_FILE)
  if {![file exists $::env(PICTURE_FILE)] || [file size $::env(PICTURE_FILE)] == 0} {
    error "no picture written to $::env(PICTURE_FILE)"
  }
}

gui::show draw_floorplan false
