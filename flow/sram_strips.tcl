# M5 strips over the SRAMs' pin columns, which keep the router's vias off the
# pins as the route stage does, and their removal once the routing is done
proc add_sram_pin_strips {block} {
  set dbu [$block getDbUnitsPerMicron]
  set m5 [[$block getTech] findLayer M5]
  set reach [expr {round(0.048 * $dbu)}]
  set clearance [expr {round(0.024 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
      set low [expr {[$box xMin] - $clearance}]
      set high [expr {[$box xMin] + $reach}]
    } else {
      set low [expr {[$box xMax] - $reach}]
      set high [expr {[$box xMax] + $clearance}]
    }
    odb::dbObstruction_create $block $m5 $low [$box yMin] $high [$box yMax]
  }
}

proc remove_sram_pin_strips {block} {
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M5"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
