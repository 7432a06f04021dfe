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

# nets of each tree
# a net belongs to a tree if a clock port, a tree buffer or a clock gate
# drives it; the trunk ends at the nets that reach the registers
proc tree_nets {port} {
  set nets {}
  set frontier [list [[$::block findBTerm $port] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG|INV|HB)} $master]} {
          continue
        }
        if {![regexp {^(clkbuf|clkload|axi_clk_delay)} [$inst getName]] && ![string match ICG* $master]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# colour of each level: 1 yellow for the trunk of clk, 2 cyan for its leaf
# nets that reach registers, 4 red for axi_clk
proc reaches_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set highlights {}
foreach net [tree_nets clk] {
  lappend highlights [$net getName] [expr {[reaches_registers $net] ? 2 : 1}]
}
foreach net [tree_nets axi_clk] {
  lappend highlights [$net getName] 4
}
puts "clock nets drawn: [expr {[llength $highlights] / 2}]"

proc draw_trees {} {
  foreach {name colour} $::highlights {
    select -type Net -name $name -highlight $colour
  }
  gui::clear_selections
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
  gui::set_display_controls "Misc/GCell grid" visible false
  file delete -force $::env(PICTURE_FILE)
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
  if {![file exists $::env(PICTURE_FILE)] || [file size $::env(PICTURE_FILE)] == 0} {
    error "no picture written to $::env(PICTURE_FILE)"
  }
}

gui::show draw_trees false
