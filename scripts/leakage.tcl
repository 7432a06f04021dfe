set platform $::env(PLATFORM_DIR)
set corner $::env(LEAKAGE_CORNER)
set table $::env(LEAKAGE_TABLE)

proc fail {message} {
  puts "FAIL leakage $::corner: $message"
  exit 1
}

foreach name {LEAKAGE_NETLIST LEAKAGE_DEF LEAKAGE_SPEF} {
  set path $::env($name)
  if {$path eq "" || ![file readable $path]} {
    fail "cannot read $name '$path'"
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

# Liberty of the corner
# each file states its own conditions, and they must agree across the files
set conditions {}
foreach vt $::env(ASAP7_VT_TAGS) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
    if {[llength $files] != 1} {
      fail "[llength $files] Liberty files for ${group} ${vt}VT, expected one"
    }
    set path [lindex $files 0]
    set stream [open $path r]
    if {[string match *.gz $path]} {
      zlib push gunzip $stream
    }
    set head [read $stream 8000]
    close $stream
    if {![regexp {nom_voltage\s*:\s*([\d.]+)} $head -> voltage]
        || ![regexp {nom_temperature\s*:\s*(-?[\d.]+)} $head -> temperature]} {
      fail "[file tail $path] states no nominal voltage and temperature"
    }
    lappend conditions "[format %g $voltage] V [format %g $temperature] C"
    if {[catch {read_liberty $path} message]} {
      fail "[file tail $path] does not load: $message"
    }
  }
}
set conditions [lsort -unique $conditions]
if {[llength $conditions] != 1} {
  fail "the Liberty files of the corner differ in their conditions: [join $conditions {, }]"
}
puts "LIBRARIES $corner [lindex $conditions 0]"

# the SRAMs have a typical view only
foreach macro $::env(MACRO_NAMES) {
  if {[catch {read_liberty $platform/lib/NLDM/$macro.lib} message]} {
    fail "$macro.lib does not load: $message"
  }
}

# routed netlist, its placement and parasitics
read_verilog $::env(LEAKAGE_NETLIST)
if {[catch {link_design $::env(DESIGN_NAME)} message]} {
  fail "the netlist does not link to the cells of the kit ($message)"
}
set block [ord::get_db_block]

# the netlist leaves out the fill and decap cells, which the DEF holds, so
# their components are expected to be missing from the netlist
suppress_message ODB 247
suppress_message ODB 248
if {[catch {read_def -incremental $::env(LEAKAGE_DEF)} message]} {
  fail "[file tail $::env(LEAKAGE_DEF)] does not read over the netlist ($message)"
}
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] cells of the netlist are not in [file tail $::env(LEAKAGE_DEF)],\
    such as [join [lrange $unplaced 0 4] {, }]"
}

if {[catch {read_spef $::env(LEAKAGE_SPEF)} message]} {
  fail "[file tail $::env(LEAKAGE_SPEF)] does not read ($message)"
}

# cells without a Liberty view
# the timer counts them as zero, which is right only for tap, fill and decap cells
set missing {}
set physical {}
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
foreach name [dict keys $masters] {
  set master [[ord::get_db] findMaster $name]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical $name
    continue
  }
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    lappend missing "$name ([dict get $masters $name])"
  }
}
if {[llength $missing] > 0} {
  fail "no Liberty view for [join $missing {, }]"
}

# leakage by part
# leakage depends on the state of each cell, which follows the timer's default
# activity, so no constraints or bench activity are read
set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 2]
set macros 0
set macro_leakage 0.0
set flavours [dict create]
foreach inst [get_cells *] {
  set name [get_property $inst ref_name]
  if {$name in $physical} {
    continue
  }
  set leakage [lindex [sta::instance_power $inst $scene] 2]
  if {$name in $::env(MACRO_NAMES)} {
    incr macros
    set macro_leakage [expr {$macro_leakage + $leakage}]
  } elseif {[regexp {_ASAP7_75t_(\w+)$} $name -> vt]} {
    if {![dict exists $flavours $vt]} {
      dict set flavours $vt {0 0.0}
    }
    lassign [dict get $flavours $vt] count sum
    dict set flavours $vt [list [incr count] [expr {$sum + $leakage}]]
  }
}
foreach figure [list $total $macro_leakage] {
  if {![string is double -strict $figure]} {
    fail "unparsed leakage figure '$figure'"
  }
}
set cells [expr {1000.0 * ($total - $macro_leakage)}]
set sram_liberty [expr {1000.0 * $macro_leakage}]
if {$cells <= 0} {
  fail "the standard cells leak [format %.6f $cells] mW"
}
if {$macros == 0 || $sram_liberty <= 0} {
  fail "$macros SRAMs leak [format %.6f $sram_liberty] mW"
}
foreach vt [lsort [dict keys $flavours]] {
  lassign [dict get $flavours $vt] count sum
  puts [format "FLAVOUR %s %s cells %d leakage %.2f uW" $corner $vt $count [expr {1e6 * $sum}]]
}

# SRAMs away from the typical corner
# their typical figure is scaled by one stated factor of the corner, so that
# the estimate does not move with the standard cells' threshold voltages
set sram $sram_liberty
set ratio 1.0
if {$corner ne "TT"} {
  if {![dict exists $::env(LEAKAGE_SRAM_SCALE) $corner]} {
    fail "no stated factor for the SRAMs at $corner (LEAKAGE_SRAM_SCALE '$::env(LEAKAGE_SRAM_SCALE)')"
  }
  set ratio [dict get $::env(LEAKAGE_SRAM_SCALE) $corner]
  set sram [expr {$sram_liberty * $ratio}]
}
set sum [expr {$cells + $sram}]
puts [format "LEAKAGE %s cells %.4f mW SRAMs %.4f mW (Liberty %.4f mW, scaled by %.2f) total %.4f mW, %d SRAMs" \
  $corner $cells $sram $sram_liberty $ratio $sum $macros]

if {![file exists $table]} {
  set stream [open $table w]
  puts $stream [format "%-7s %-16s %20s %26s %12s" corner conditions "standard cells, mW" \
    "SRAMs, mW (estimate)" "total, mW"]
  close $stream
}
set stream [open $table a]
puts $stream [format "%-7s %-16s %20.3f %26.3f %12.3f" $corner [lindex $conditions 0] $cells $sram $sum]
if {$corner ne "TT"} {
  puts $stream [format "SRAMs at %s: the typical Liberty figure of %.3f mW (%.4f mW a macro) times the stated %.2f" \
    $corner $sram_liberty [expr {$sram_liberty / $macros}] $ratio]
}
close $stream

# a release may bound the standard cells' leakage at a corner
if {[info exists ::env(LEAKAGE_MAX_MW)] && [dict exists $::env(LEAKAGE_MAX_MW) $corner]} {
  set most [dict get $::env(LEAKAGE_MAX_MW) $corner]
  puts [format "LEAKAGE %s cells %.4f mW (limit %s mW)" $corner $cells $most]
  if {$cells > $most} {
    fail [format "the standard cells leak %.4f mW at %s, above %s mW" $cells $corner $most]
  }
}
puts "LEAKAGE PASS $corner"
