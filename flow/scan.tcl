set input_db $::env(RESULTS_DIR)/2_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# swap to scan twins
# the scan flop has more pins than the plain one, so each flop is made anew under
# its own name and joins the region of the old one. SI is held on the flop's own
# QN until the chains are stitched after placement, so that the swap adds no net
# or cell for the placer to pull on
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  if {[info exists ::env(SCAN_FLOP_VT)]} {
    set vt $::env(SCAN_FLOP_VT)
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
puts "swapped $swapped flops to their scan twins"

# registers left unscanned
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]
      && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    lappend unscanned "[$inst getName] ([$master getName])"
  }
}
if {[llength $unscanned] > 0} {
  error "registers without a scan twin: [join [lrange $unscanned 0 9] {, }]"
}

write_db $results/3_scan.odb
write_def $results/3_scan.def
