# one spare leaves its region, one loses its place, and the groups of the
# update engine are removed, so that its logic is out of reach
set moved [$::block findInst spare_lane3_1_nand2]
set engine_box [lindex [[$::block findRegion engine] getBoundaries] 0]
$moved setLocation [expr {([$engine_box xMin] + [$engine_box xMax]) / 2}] [[$moved getBBox] yMin]

[$::block findInst spare_lane5_0_inv] setPlacementStatus UNPLACED

foreach net [$::block getNets] {
  if {[string match spare_engine_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$::block getInsts] {
  if {[string match spare_engine_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
