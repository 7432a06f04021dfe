set input_db $::env(RESULTS_DIR)/1_setup.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {round(double($value) / $grid) * $grid}]
}

# areas of the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# frozen outline
# the die lies on 0.432 um in x and on the row in y, so that with the margin
# of 2.16 um sites and the M4 and M5 tracks share one grid
set grid_x 0.432
set grid_y 2.16
set row_height 0.27
set margin $::env(CORE_MARGIN)
set die_ux $::env(DIE_WIDTH)
set die_uy $::env(DIE_HEIGHT)
foreach {value grid} [list $die_ux $grid_x $die_uy $row_height $margin $grid_y] {
  if {abs($value - [snap $value $grid]) > 1e-6} {
    error "outline value $value is off its grid of $grid um"
  }
}
set core_lx $margin
set core_ly $margin
set core_ux [expr {$die_ux - $margin}]
set core_uy [expr {$die_uy - $margin}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

puts [format "cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_ux $die_uy $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
suppress_message PPL 70

# bands of the data flow
# the AXI block takes a strip along the north edge, and the eight lanes share the
# height below it, so that lane i, its west pins and its east pins lie in band i
set axi_top $core_uy
set axi_bottom [expr {$core_uy - $::env(AXI_STRIP_HEIGHT)}]
set band_height [expr {($axi_bottom - $core_ly) / 8.0}]
set band_edges {}
for {set position 0} {$position <= 8} {incr position} {
  lappend band_edges [expr {$core_ly + $position * $band_height}]
}

# delay line SRAMs
# the group of four lies at the middle of the height below the AXI strip. Its
# corners sit on a 2.16 um grid, a multiple of the row height and of the M4
# pitch, so that every macro pin lies on a track
if {[llength $macros] != 4} {
  error "expected four SRAMs, found [llength $macros]"
}
set macros [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $macros]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)
set group_width [expr {2 * $macro_width + $channel}]
set group_height [expr {2 * $macro_height + $::env(MACRO_ROW_GAP)}]
set group_ly [snap [expr {($core_ly + $axi_bottom - $group_height) / 2}] $grid_y]
set upper_ly [snap [expr {$group_ly + $macro_height + $::env(MACRO_ROW_GAP)}] $grid_y]
set group_uy [expr {$upper_ly + $macro_height}]

# the tiled plan gives lanes 2 to 5 the height beside the group, and lanes 0
# and 1, 6 and 7 the fields south and north of it, which reach east over the
# group to the engine
set tiled [expr {$::env(REGION_FILL) eq "tiled"}]

# seams
# the tiled plan leaves seams between the units' regions: west of the SRAM
# group beside lanes 2 to 5, west and east of the engine, and south of the AXI
# strip. The cells that two units share, the placer's and the repairs' buffers
# and the trees' cells stand there, next to the wires that cross from one unit
# to the next
set seam [expr {$tiled ? $::env(REGION_SEAM) : 0.0}]

if {$tiled} {
  set field_low [expr {$group_ly - $halo}]
  set field_high [expr {$group_uy + $halo}]
  set band_edges {}
  foreach {low high count} [list $core_ly $field_low 2 $field_low $field_high 4 $field_high [expr {$axi_bottom - $seam}] 2] {
    for {set index 0} {$index < $count} {incr index} {
      lappend band_edges [snap [expr {$low + $index * ($high - $low) / $count}] $row_height]
    }
  }
  lappend band_edges [expr {$axi_bottom - $seam}]
}

proc band_bottom {position} {
  return [lindex $::band_edges $position]
}

# pins
proc pin_position {name} {
  regexp {^([a-z_0-9]+)\[(\d+)\]$} $name -> bus bit
  set width [llength [get_ports ${bus}\[*\]]]
  return [expr {$bit / ($width / 8)}]
}

proc place_edge_pins {pins layer edge low high} {
  set count [llength $pins]
  set step [expr {($high - $low) / ($count + 1.0)}]
  set index 1
  foreach pin $pins {
    set along [expr {$low + $index * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_ux $along] }
      north { set location [list $along $::die_uy] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_property $port name]
  }
  return [lsort -dictionary $names]
}

set west_buses [list raw_valid raw_s1 raw_s2]
set east_buses [list err_valid err_data smp_valid smp_data]
for {set position 0} {$position < 8} {incr position} {
  foreach {edge buses} [list west $west_buses east $east_buses] {
    set pins {}
    foreach bus $buses {
      foreach name [port_names ${bus}\[*\]] {
        if {[pin_position $name] == $position} {
          lappend pins $name
        }
      }
    }
    place_edge_pins $pins $::env(PIN_LAYER_HORIZONTAL) $edge \
      [band_bottom $position] [band_bottom [expr {$position + 1}]]
  }
}

# clocks at the middle
set middle [expr {$die_ux / 2.0}]
set clock_gap 1.0
place_pin -pin_name clk -layer $::env(PIN_LAYER_VERTICAL) \
  -location [list [expr {$middle - $clock_gap / 2}] $die_uy] -force_to_die_boundary
place_pin -pin_name axi_clk -layer $::env(PIN_LAYER_VERTICAL) \
  -location [list [expr {$middle + $clock_gap / 2}] $die_uy] -force_to_die_boundary
set north_pins [concat [port_names {s_axi_aw*}] [port_names {s_axi_w*}] [port_names {s_axi_b*}] \
  [port_names axi_rst_n] [port_names rst_n] [port_names {s_axi_ar*}] [port_names {s_axi_r*}]]
set half [expr {[llength $north_pins] / 2}]
place_edge_pins [lrange $north_pins 0 [expr {$half - 1}]] $::env(PIN_LAYER_VERTICAL) north \
  [expr {$core_lx + 0.1 * $core_width}] [expr {$middle - 2 * $clock_gap}]
place_edge_pins [lrange $north_pins $half end] $::env(PIN_LAYER_VERTICAL) north \
  [expr {$middle + 2 * $clock_gap}] [expr {$core_ux - 0.1 * $core_width}]

set south_pins [concat [port_names scan_en] [port_names {scan_in*}] [port_names {scan_out*}]]
place_edge_pins $south_pins $::env(PIN_LAYER_VERTICAL) south \
  [expr {$core_lx + 0.3 * $core_width}] [expr {$core_ux - 0.3 * $core_width}]

set unplaced {}
foreach term [$block getBTerms] {
  set status [[lindex [$term getBPins] 0] getPlacementStatus]
  if {$status eq "NONE" || $status eq "UNPLACED"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a side: $unplaced"
}

# regions of the data flow
# a unit is found by the names of its registers and clock gates, since synthesis
# may leave the logic between them unnamed, and a gate joins the unit that it
# feeds unless it feeds several. a region closes its rows to all other cells, so
# each one is sized from the area of its members
set lane_pattern {^(g_correction\[POSITION\]|u_input_stage[./]g_position\[POSITION\])[./]}
set delay_line_pattern {^u_delay_line[./]}
set engine_pattern {^(g_update\[|u_coefficient_bank[./]|u_read_holding[./]|g_monitor\[)}
set axi_pattern {^u_axi_regs[./]}

proc name_of {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"}]
}

set unit [dict create]
proc claim {inst name} {
  if {![dict exists $::unit $inst]} {
    dict set ::unit $inst $name
  }
}

# the port registers of the east edge are those that an err_* port feeds and
# those that feed an smp_* port, directly or through one inverter or buffer
proc port_registers {port} {
  set net [[$::block findBTerm $port] getNet]
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
      continue
    }
    lappend found $inst
    foreach pin [$inst getITerms] {
      set other [$pin getNet]
      if {$other eq "NULL" || $other eq $net || [$pin getSigType] ne "SIGNAL"} {
        continue
      }
      foreach far [$other getITerms] {
        if {[[[$far getInst] getMaster] isSequential]} {
          lappend found [$far getInst]
        }
      }
    }
  }
  return $found
}

for {set position 0} {$position < 8} {incr position} {
  foreach name [concat [port_names err_*] [port_names smp_*]] {
    if {[pin_position $name] == $position} {
      foreach inst [port_registers $name] {
        claim $inst east_$position
      }
    }
  }
}

# with the tiled plan the clock gate of the sample port registers stands beside
# them, so that its gated net stays short and the registers' clock arrives
# with the tree's
if {$tiled} {
  dict for {inst name} $unit {
    set clock [$inst findITerm CLK]
    if {![string match east_* $name] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        claim [$iterm getInst] $name
      }
    }
  }
}
foreach inst [$block getInsts] {
  set name [name_of $inst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  for {set position 0} {$position < 8} {incr position} {
    if {[regexp [string map [list POSITION $position] $lane_pattern] $name]} {
      claim $inst lane_$position
    }
  }
  foreach {pattern region} [list $delay_line_pattern delay_line $engine_pattern engine \
                               $axi_pattern axi] {
    if {[regexp $pattern $name]} {
      claim $inst $region
    }
  }
}

# fan-in logic
set queue [dict keys $unit]
set shared [dict create]
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set name [dict get $unit $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$iterm isClocked]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[is_boundary $source] || [dict exists $shared $source]} {
          continue
        }
        if {![dict exists $unit $source]} {
          dict set unit $source $name
          lappend next $source
        } elseif {[dict get $unit $source] ne $name && ![is_boundary $source]} {
          dict set shared $source 1
        }
      }
    }
  }
  set queue $next
}
dict for {inst name} $shared {
  dict unset unit $inst
}

set members [dict create]
set areas [dict create]
dict for {inst name} $unit {
  dict lappend members $name $inst
  set master [$inst getMaster]
  # flops count at the size of their scan twins, which replace them next
  set width [um [$master getWidth]]
  if {[string match DFFHQN* [$master getName]]} {
    set width [expr {$width * 1.25}]
  }
  if {![dict exists $areas $name]} {
    dict set areas $name 0.0
  }
  dict set areas $name [expr {[dict get $areas $name] + $width * [um [$master getHeight]]}]
}
puts "[dict size $unit] cells in units, [dict size $shared] shared between units"

# SRAM columns
# the west column is mirrored (MY) so that the M4 pins of both columns face the
# channel between them. The group splits the width left and right of it in
# proportion to the cell area of the lanes and of the update engine
set west_area 0.0
set east_area 0.0
dict for {name area} $areas {
  if {[string match lane_* $name]} {
    set west_area [expr {$west_area + $area}]
  } elseif {[string match east_* $name] || $name eq "engine"} {
    set east_area [expr {$east_area + $area}]
  }
}
set west_share [expr {$west_area / ($west_area + $east_area)}]
set group_lx [snap [expr {$core_lx + ($core_width - $group_width) * $west_share}] $grid_x]

# the tiled plan leaves no core outside the regions. Lanes 2 to 5 beside the
# group and the engine east of it take the width between them at one fill,
# the east strip keeps its own width, and lanes 0, 1, 6 and 7 fill the fields
set region_fill $::env(REGION_FILL)
set engine_gap [expr {$tiled ? 0.0 : 1.0}]
proc extent {name depth} {
  set area [expr {[dict exists $::areas $name] ? [dict get $::areas $name] : 0.0}]
  set length [expr {$area / ($depth * $::region_fill)}]
  return [expr {max(ceil($length / $::grid_x) * $::grid_x, $::env(REGION_MIN_WIDTH))}]
}
if {$tiled} {
  set east_width $::env(REGION_MIN_WIDTH)
  set lane_area 0.0
  foreach position {2 3 4 5} {
    set lane_area [expr {max($lane_area, [dict get $areas lane_$position])}]
  }
  set lane_depth [expr {$lane_area / (($field_high - $field_low) / 4)}]
  set engine_depth [expr {[dict get $areas engine] / ($axi_bottom - $core_ly)}]
  set shared_width [expr {$core_width - $east_width - $engine_gap - $group_width - 2 * $halo - 3 * $seam}]
  set region_fill [expr {($lane_depth + $engine_depth) / $shared_width}]
  set lane_width [expr {ceil($shared_width * $lane_depth / ($lane_depth + $engine_depth) / $grid_x) * $grid_x}]
  set group_lx [expr {ceil(($core_lx + $lane_width + $seam + $halo) / $grid_x) * $grid_x}]
  puts [format "tiled regions at %.1f%% fill, lanes 2 to 5 %.3f um wide" [expr {100 * $region_fill}] $lane_width]
}
set right_lx [snap [expr {$group_lx + $macro_width + $channel}] $grid_x]
set group_ux [expr {$right_lx + $macro_width}]

foreach inst $macros index {0 1 2 3} {
  set column [expr {$index % 2}]
  set row [expr {$index / 2}]
  set x [expr {$column == 0 ? $group_lx : $right_lx}]
  set y [expr {$row == 0 ? $group_ly : $upper_ly}]
  set orientation [expr {$column == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMin] - round($halo * $dbu)}] \
    [expr {[$box xMax] + round($halo * $dbu)}] [expr {[$box yMax] + round($halo * $dbu)}]
  puts [format "%s %s at %.3f %.3f" [$inst getName] $orientation [um [$box xMin]] [um [$box yMin]]]
}

# the gap between the SRAM rows holds no rows, the channel's part included,
# so that the wires that cross the group there and those that run along the
# channel keep the tracks of M2 to M4. The keep-out reaches 2.16 um past the
# halos into the lanes and the engine at the gap's mouths, and 2.16 um wide
# strips beside the halos reach as far past the group's outer corners, where
# the wires that pass the group turn. The rows are cut rather than blocked, so
# that the taps and endcaps of the next stage stand at the new row ends, and
# the strips cut the rows beside the halo and beyond it alike, so that the
# rail between them has one end
proc cut_rows_in {lx ly ux uy} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ly || [$box yMin] >= $uy || [$box xMax] <= $lx || [$box xMin] >= $ux} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set row_lx [$box xMin]
    set row_ux [$box xMax]
    set west_sites [expr {($lx - $row_lx) / $step}]
    set east_lx [expr {$row_lx + (($ux - $row_lx + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_ux - $east_lx) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_west $site $row_lx [$box yMin] $orient $direction $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site $east_lx [$box yMin] $orient $direction $east_sites $step
    }
  }
}

if {$tiled} {
  set mouth 2.16
  set keep_outs [list [list [expr {$group_lx - $halo - $mouth}] [expr {$group_ly + $macro_height}] \
    [expr {$group_ux + $halo + $mouth}] $upper_ly]]
  foreach x [list [expr {$group_lx - $halo - $mouth}] [expr {$group_ux + $halo}]] {
    lappend keep_outs [list $x [expr {$group_ly - $halo - $mouth}] [expr {$x + $mouth}] $group_ly] \
      [list $x $group_uy [expr {$x + $mouth}] [expr {$group_uy + $halo + $mouth}]]
  }
  foreach box $keep_outs {
    cut_rows_in {*}[lmap value $box {expr {round($value * $dbu)}}]
  }
}

# macro legality
foreach inst $macros {
  set box [$inst getBBox]
  foreach {value grid} [list [$box xMin] $grid_x [$box yMin] $grid_y] {
    if {$value % round($grid * $dbu) != 0} {
      error "[$inst getName] is off the placement grid"
    }
  }
  if {[$box xMin] < $core_lx * $dbu || [$box yMin] < $core_ly * $dbu
      || [$box xMax] > $core_ux * $dbu || [$box yMax] > $axi_bottom * $dbu} {
    error "[$inst getName] lies outside its area of the core"
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax]
        && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

proc make_region {name lx ly ux uy} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [expr {round($lx * $::dbu)}] [expr {round($ly * $::dbu)}] \
    [expr {round($ux * $::dbu)}] [expr {round($uy * $::dbu)}]
  $region setRegionType $::env(REGION_TYPE)
  set group [odb::dbGroup_create $region $name]
  set insts [expr {[dict exists $::members $name] ? [dict get $::members $name] : {}}]
  foreach inst $insts {
    $group addInst $inst
  }
  set area [expr {[dict exists $::areas $name] ? [dict get $::areas $name] : 0.0}]
  puts [format "region %-10s %6d cells %8.1f um2, %3.0f%% of %5.1f x %5.1f um at %5.1f %5.1f" \
    $name [llength $insts] $area [expr {100.0 * $area / (($ux - $lx) * ($uy - $ly))}] \
    [expr {$ux - $lx}] [expr {$uy - $ly}] $lx $ly]
}

set lane_limit [expr {$group_lx - $halo}]
set engine_base [expr {$group_ux + $halo}]
set east_width 0.0
for {set position 0} {$position < 8} {incr position} {
  set east_width [expr {max($east_width, [extent east_$position $band_height])}]
}
for {set position 0} {$position < 8} {incr position} {
  set low [band_bottom $position]
  set high [band_bottom [expr {$position + 1}]]
  make_region east_$position [expr {$core_ux - $east_width}] $low $core_ux $high
  if {$tiled} {
    set lane_ux [expr {$position in {0 1 6 7} ? $engine_base : $lane_limit - $seam}]
  } else {
    set lane_ux [expr {min($core_lx + [extent lane_$position $band_height], $lane_limit)}]
  }
  make_region lane_$position $core_lx $low $lane_ux $high
}
make_region delay_line [expr {$group_lx + $macro_width + $halo}] $group_ly \
  [expr {$right_lx - $halo}] $group_uy
set engine_height [expr {$axi_bottom - $core_ly}]
set engine_limit [expr {$core_ux - $east_width - $engine_gap}]
set engine_width [expr {$tiled ? $engine_limit - $engine_base : [extent engine $engine_height]}]
make_region engine [expr {$engine_base + $seam}] $core_ly \
  [expr {min($engine_base + $engine_width, $engine_limit) - $seam}] [expr {$axi_bottom - $seam}]
set axi_height [expr {min([extent axi $core_width], $::env(AXI_STRIP_HEIGHT))}]
make_region axi $core_lx [expr {$core_uy - $axi_height}] $core_ux $core_uy

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
