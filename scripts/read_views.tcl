set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set views $::env(READ_VIEWS)
set work $::env(READ_WORK)
set step $::env(READ_STEP)
set tag $::env(READ_CORNER)
set failures {}

proc fail {message} {
  if {$message ni $::failures} {
    lappend ::failures $message
  }
}

proc finish {summary} {
  set name [string trim "$::step $::tag"]
  foreach failure $::failures {
    puts "FAIL $name: $failure"
  }
  if {[llength $::failures] > 0} {
    exit 1
  }
  puts "read back $name: $summary"
  exit 0
}

set needed [list $views/$design.lef]
if {$step eq "abstract"} {
  lappend needed $::env(ROUTED_DEF)
} else {
  lappend needed $views/${design}_$tag.lib
}
foreach path $needed {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}
if {[llength $failures] > 0} {
  finish ""
}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_lef $views/$design.lef

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  fail "$views/$design.lef holds no macro $design"
  finish ""
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc shape_text {box dx dy} {
  set layer [$box getTechLayer]
  set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
  return [list $name [um [expr {[$box xMin] - $dx}]] [um [expr {[$box yMin] - $dy}]] \
    [um [expr {[$box xMax] - $dx}]] [um [expr {[$box yMax] - $dy}]]]
}

# the abstract against the routed design
if {$step eq "abstract"} {
  read_def $::env(ROUTED_DEF)
  set block [ord::get_db_block]
  set die [$block getDieArea]

  if {[$master getType] ne "BLOCK"} {
    fail "the LEF macro has class [$master getType], not BLOCK"
  }
  if {[$master getOrigin] ne {0 0}} {
    fail "the LEF macro has its origin at [$master getOrigin], not 0 0"
  }
  set lef_size "[um [$master getWidth]] x [um [$master getHeight]]"
  set die_size "[um [$die dx]] x [um [$die dy]]"
  if {$lef_size ne $die_size} {
    fail "the LEF macro is $lef_size um, the routed die $die_size um"
  }

  set lef_pins [dict create]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [shape_text $box 0 0]
      }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
  }

  set routed_pins [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [shape_text $box [$die xMin] [$die yMin]]
      }
    }
    dict set routed_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
  }

  foreach name [lsort [dict keys $routed_pins]] {
    if {![dict exists $lef_pins $name]} {
      fail "port $name of the routed design is missing from the LEF"
    }
  }
  foreach name [lsort [dict keys $lef_pins]] {
    if {![dict exists $routed_pins $name]} {
      fail "pin $name of the LEF is no port of the routed design"
      continue
    }
    lassign [dict get $lef_pins $name] lef_direction lef_use lef_shapes
    lassign [dict get $routed_pins $name] routed_direction routed_use routed_shapes
    if {$lef_direction ne $routed_direction} {
      fail "pin $name is $lef_direction in the LEF and $routed_direction in the routed design"
    }
    if {$lef_use ne $routed_use} {
      fail "pin $name is used as $lef_use in the LEF and as $routed_use in the routed design"
    }
    if {[llength $lef_shapes] == 0} {
      fail "pin $name has no shape in the LEF"
    } elseif {$lef_shapes ne $routed_shapes} {
      fail "pin $name has shapes {[join $lef_shapes {, }]} in the LEF and\
        {[join $routed_shapes {, }]} in the routed design"
    }
  }
  finish "[dict size $lef_pins] pins and the outline of $lef_size um equal the routed design"
}

# a corner's timing model
proc nominal_conditions {path} {
  set file [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $file
  }
  set header ""
  while {[gets $file line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} {
    append header $line \n
  }
  close $file
  set conditions [dict create]
  foreach quantity {process voltage temperature} {
    set values [regexp -all -inline -line "^\\s*nom_$quantity\\s*:\\s*(\[^;\\s\]+)\\s*;" $header]
    if {[llength $values] != 2 || ![string is double -strict [lindex $values 1]]} {
      fail "[file tail $path] does not give nom_$quantity exactly once in its header"
      continue
    }
    dict set conditions $quantity [lindex $values 1]
  }
  return $conditions
}

set library_file $views/${design}_$tag.lib
set kit_files {}
foreach vt $::env(ASAP7_VT_TAGS) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set kit_file [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*] 0]
    read_liberty $kit_file
    lappend kit_files $kit_file
  }
}
read_liberty $library_file

# corner conditions
# the kit's conditions come from the standard cells, because the SRAM has a
# typical view only
set kit [nominal_conditions [lindex $kit_files 0]]
foreach kit_file [lrange $kit_files 1 end] {
  if {[nominal_conditions $kit_file] ne $kit} {
    fail "the kit's $tag Liberty files disagree: [file tail $kit_file] against [file tail [lindex $kit_files 0]]"
  }
}
set conditions [nominal_conditions $library_file]
foreach quantity {process voltage temperature} {
  if {![dict exists $kit $quantity] || ![dict exists $conditions $quantity]} {
    continue
  }
  set value [dict get $conditions $quantity]
  set expected [dict get $kit $quantity]
  if {abs($value - $expected) > 1e-6} {
    fail "[file tail $library_file] gives nom_$quantity $value, the kit's $tag Liberty $expected"
  }
}

set library ""
foreach candidate [get_libs *] {
  if {[file normalize [get_property $candidate filename]] eq [file normalize $library_file]} {
    set library [get_name $candidate]
  }
}
if {$library ne "${design}_$tag"} {
  fail "[file tail $library_file] holds the library '$library', not ${design}_$tag"
}
set cell [get_lib_cells -quiet $library/$design]
if {[llength $cell] != 1} {
  fail "[file tail $library_file] has no cell $design"
  finish ""
}

# ports of the LEF in the Liberty
set directions {INPUT input OUTPUT output INOUT bidirect}
set liberty_pins [dict create]
foreach pin [get_lib_pins $library/$design/*] {
  dict set liberty_pins [get_name $pin] [get_property $pin direction]
}
set stream [open $library_file r]
set library_text [read $stream]
close $stream
set buses [dict create]
set bus_directions [dict create]
set signal_ports 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set direction [dict get $directions [$mterm getIoType]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    set kind [expr {[$mterm getSigType] eq "POWER" ? "power" : "ground"}]
    set pattern [format {pg_pin\s*\(\s*"?%s"?\s*\)\s*\{\s*pg_type\s*:\s*\w*%s\s*;} $name $kind]
    if {![regexp $pattern $library_text]} {
      fail "supply $name of the LEF is no $kind pg_pin of [file tail $library_file]"
    }
    continue
  }
  incr signal_ports
  if {![dict exists $liberty_pins $name]} {
    fail "port $name of the LEF has no pin in [file tail $library_file]"
  } elseif {[dict get $liberty_pins $name] ne $direction} {
    fail "port $name is $direction in the LEF and [dict get $liberty_pins $name] in [file tail $library_file]"
  }
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit ""
  }
  dict lappend buses $base $bit
  dict set bus_directions $base $direction
}
foreach name [dict keys $liberty_pins] {
  set bus [expr {[dict exists $buses $name] && [lindex [dict get $buses $name] 0] ne ""}]
  if {!$bus && [$master findMTerm $name] eq "NULL"} {
    fail "pin $name of [file tail $library_file] is no port of the LEF"
  }
}

# ports that the netlist leaves without a path
set untimed_file $work/untimed_$tag.txt
set untimed [dict create]
if {![file exists $untimed_file]} {
  fail "$untimed_file is missing, so ports without an arc cannot be told apart"
} else {
  set stream [open $untimed_file r]
  foreach line [split [string trim [read $stream]] \n] {
    if {![regexp {^(input|output) (\S+) (drives nothing|is tied to [01])$} $line -> direction name reason]} {
      fail "unparsed line in $untimed_file: $line"
      continue
    }
    dict set untimed $name $reason
  }
  close $stream
}

# the block in a harness
set harness $work/${design}_harness_$tag.v
set stream [open $harness w]
puts $stream "module ${design}_harness ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set range ""
  if {[lindex $bits 0] ne ""} {
    set width [llength $bits]
    set expected {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend expected $bit
    }
    if {[lsort -integer $bits] ne $expected} {
      fail "the LEF bus $base is not numbered 0 to [expr {$width - 1}]"
    }
    set range "\[[expr {$width - 1}]:0\] "
  }
  puts $stream "  [dict get $bus_directions $base] $range$base;"
}
puts $stream "  $design u_block ([join [lmap base [dict keys $buses] {string cat . $base ( $base )}] {, }]);"
puts $stream "endmodule"
close $stream
if {[catch {read_verilog $harness; link_design ${design}_harness} message]} {
  fail "the harness of [file tail $library_file] does not link: $message"
  finish ""
}

# interface timing
# the inputs and clocks have ideal transitions and the outputs carry 5 fF, as in
# the constraints that the views were written from. Every figure is a check or
# a delay of the model alone, so the periods drop out
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
set_load 5 [all_outputs]

set groups {
  "west inputs (raw_*)"                input  {raw_*}             clk
  "east inputs (err_*)"                input  {err_*}             clk
  "AXI inputs (s_axi_*, axi_rst_n)"    input  {s_axi_* axi_rst_n} axi_clk
  "east outputs (smp_*)"               output {smp_*}             clk
  "AXI outputs (s_axi_*)"              output {s_axi_*}           axi_clk
}
foreach {label direction patterns clock} $groups {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {[llength $ports] == 0} {
    fail "no $direction port matches $patterns"
    continue
  }
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
}

proc path_figure {port clock delay kind} {
  set name [get_name $port]
  set input [expr {[get_property $port direction] eq "input"}]
  set ends [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay $delay]
  if {[llength $ends] == 0} {
    if {![dict exists $::untimed $name]} {
      fail "$name has no $kind arc in the model, though the netlist times it"
    }
    return ""
  }
  set end [lindex $ends 0]
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  set slack [get_property $end slack]
  set related [get_property $end [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]
  set related [expr {$related eq "" ? "no clock" : [get_name $related]}]
  if {$related ne $clock} {
    fail "the $kind arc of $name is related to $related, not $clock"
    return ""
  }
  if {$input && ![string match u_block/* [get_full_name [get_property $end endpoint]]]} {
    fail "$name reaches [get_full_name [get_property $end endpoint]] through the block"
    return ""
  }
  if {$input && abs($arrival) > 1e-3} {
    fail "$name reaches the block at $arrival ps, not at its edge"
  }
  switch $kind {
    setup { return [expr {[get_property [get_clocks $clock] period] - $slack - $arrival}] }
    hold { return [expr {$arrival - $slack}] }
    default { return $arrival }
  }
}

set rows {}
foreach {label direction patterns clock} $groups {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {$direction eq "input"} {
    set figures {setup max max setup hold min max hold}
  } else {
    set figures {"clock to output min" min min output "clock to output max" max max output}
  }
  foreach {figure delay worst kind} $figures {
    set found ""
    set found_port ""
    foreach port $ports {
      set value [path_figure $port $clock $delay $kind]
      if {$value ne "" && ($found eq "" || ($worst eq "max" ? $value > $found : $value < $found))} {
        set found $value
        set found_port [get_name $port]
      }
    }
    if {$found eq ""} {
      fail "no port of the $label gives a $figure"
      continue
    }
    lappend rows [format "%-6s %-32s %-8s %-20s %8.1f  %s" $tag $label $clock $figure $found $found_port]
  }
}

foreach clock {clk axi_clk} {
  set latency [get_property [get_pins u_block/$clock] arrival_max_rise]
  if {abs($latency) > 1e-3} {
    fail "the clock reaches u_block/$clock at $latency ps, not at its edge"
  }
}

set stream [open $work/timing_$tag.txt w]
puts $stream [format "%-6s %-32s %-8s %-20s %8s  %s" corner ports clock figure ps "worst port"]
puts $stream [join $rows \n]
close $stream
if {[llength $failures] > 0} {
  finish ""
}
finish "[file tail $library_file] at nominal process [dict get $conditions process],\
  [dict get $conditions voltage] V and [dict get $conditions temperature] C, $signal_ports ports,\
  [llength $rows] interface figures"
