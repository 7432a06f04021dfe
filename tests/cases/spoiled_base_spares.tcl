# the groups of the AXI strip are removed, one spare flop is released and
# clocked, one group loses its clock buffer, and one revision partner is
# released and moved by its own width away from its tie
set axi_nets {}
foreach net [$::block getNets] {
  if {[string match spare_axi_* [$net getName]]} {
    $net setDoNotTouch 0
    lappend axi_nets $net
  }
}
foreach inst [$::block getInsts] {
  if {[string match spare_axi_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net $axi_nets {
  odb::dbNet_destroy $net
}

set flop [$::block findInst spare_lane2_0_flop]
set tie [$::block findNet spare_lane2_0_lo]
$flop setDoNotTouch 0
$tie setDoNotTouch 0
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [$::block findNet clk]
$tie setDoNotTouch 1

set buffer [$::block findInst spare_engine_1_clkbuf]
set tie [$::block findNet spare_engine_1_hi]
$buffer setDoNotTouch 0
$tie setDoNotTouch 0
odb::dbInst_destroy $buffer
$tie setDoNotTouch 1

foreach inst [$::block getInsts] {
  if {[regexp {^revision_3_tie(hi|lo)$} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] + [$box dx]}] [$box yMin]
  }
}
