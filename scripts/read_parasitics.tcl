set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set views $::env(READ_VIEWS)
set work $::env(READ_WORK)
set tag $::env(READ_CORNER)
set spef $views/${design}_$tag.spef
set failures {}

proc fail {message} {
  lappend ::failures $message
}

foreach path [list $views/$design.v $spef] {
  if {![file exists $path]} {
    puts "FAIL parasitics $tag: $path is missing"
    exit 1
  }
}

# technology, cells and the SRAM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
foreach vt $::env(ASAP7_VT_TAGS) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*] 0]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $views/$design.v
link_design $design
set block [ord::get_db_block]

# the SPEF against the netlist
# the reader matches a net that it cannot find by name through its pins and
# only warns, so every message of the read is taken as a mismatch
tee -variable spef_log -quiet [list read_spef $spef]
foreach line [split $spef_log \n] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    fail "[file tail $spef] does not match the netlist: $line"
  }
}

# drivers without a load, on a net of their own or left open (the outputs of
# spare cells)
set dangling 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] == 0 && [llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
    incr dangling
  }
}
set open_outputs 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      incr open_outputs
    }
  }
}

tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set counts [dict create]
set section ""
set loaded {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail "the timer lists $name as unannotated but cannot find it"
    } elseif {$section eq "partially unannotated"} {
      lappend loaded $name
    } else {
      set net [get_nets -of_objects $pin]
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {[llength $loads] > 0} {
        lappend loaded $name
      }
    }
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line of the annotation report: $line"
  }
}
foreach section {unannotated "partially unannotated"} {
  if {![dict exists $counts $section]} {
    fail "the annotation report gives no count of $section drivers"
  }
}
if {[llength $loaded] > 0} {
  fail "drivers with loads but without full parasitics in [file tail $spef]: [llength $loaded],\
    such as [join [lrange $loaded 0 4] {, }]"
}
if {[dict exists $counts unannotated] && [dict get $counts unannotated] != $dangling + $open_outputs} {
  fail "[dict get $counts unannotated] drivers are unannotated, but only $dangling drive no load\
    and $open_outputs are open"
}

set stream [open $spef r]
set spef_nets [regexp -all -line {^\*D_NET } [read $stream]]
close $stream
set nets [llength [$block getNets]]
if {$spef_nets != $nets - $dangling} {
  fail "[file tail $spef] holds $spef_nets nets, the netlist [expr {$nets - $dangling}] with a load or a port"
}

# ports that no path can reach
proc tied_value {net} {
  set inverted 0
  for {set stage 0} {$stage < 16} {incr stage} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return ""
    }
    set inst [[lindex $drivers 0] getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {^TIELO} { return $inverted }
      {^TIEHI} { return [expr {!$inverted}] }
      {^INV} { set inverted [expr {!$inverted}] }
      {^(BUF|HB)} {}
      default { return "" }
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set untimed {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 0} {
    lappend untimed "input [$bterm getName] drives nothing"
  } elseif {[$bterm getIoType] eq "OUTPUT" && [set value [tied_value $net]] ne ""} {
    lappend untimed "output [$bterm getName] is tied to $value"
  }
}
set stream [open $work/untimed_$tag.txt w]
puts $stream [join [lsort $untimed] \n]
close $stream

foreach failure $failures {
  puts "FAIL parasitics $tag: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "read back parasitics $tag: [file tail $spef] annotates $spef_nets of the $nets nets, the other\
  $dangling drive no load, $open_outputs outputs are open, and [llength $untimed] ports have no path"
exit 0
