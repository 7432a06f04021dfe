set input_db $::env(OVERFLOW_DB)
set timing_corners {slow fast}
set parasitics placement
set ::clock_tree_built 1
# the spare flops of an ECO layout have their clocks tied low
source [file join [file dirname [info script]] .. eco allowances.tcl]
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set report_file $::env(OVERFLOW_REPORT)
set markers_file [file rootname $report_file]_congestion.rpt
file mkdir [file dirname $report_file]
file delete -force $report_file $markers_file

# SRAM pin access
# the finish stage takes the M5 strips of the route stage off again, so they
# are laid as the route stage lays them when the database has none
set dbu [$block getDbUnitsPerMicron]
set m5 [[$block getTech] findLayer M5]
set strips 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m5} {
    incr strips
  }
}
if {$strips == 0} {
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
    incr strips
  }
}

# routes of the database
# a net that keeps its detailed wires counts as routed and is left out, and
# its wires then block the others, so wires and guides are dropped in this
# session. The markers of earlier routes go too, or the report file would
# receive them again
set routable 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr routable
  }
}
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "Global route"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_log [list global_route -congestion_iterations 100 \
  -congestion_report_file $markers_file -verbose]

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getGuides]] > 0} {
    incr routed
  }
}
if {$routed < $routable} {
  error "the global route left [expr {$routable - $routed}] of $routable nets without a route"
}

# overflow by layer
# the congestion table of the route gives the tracks over the derated
# capacity and the worst edge of each layer
set route_lines [split $route_log \n]
set table_start [lsearch -regexp $route_lines {Final congestion report}]
if {$table_start < 0} {
  error "the global route printed no congestion table, so its overflow is unknown"
}
set layers {}
set total ""
foreach line [lrange $route_lines $table_start end] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line \
      -> name resource demand usage worst_h worst_v tracks]} {
    if {$name eq "Total"} {
      set total [list $resource $demand $usage $tracks]
      break
    }
    lappend layers [list $name $resource $demand $usage $worst_h $worst_v $tracks]
  }
}
if {$total eq "" || [llength $layers] == 0} {
  error "the congestion table of the global route cannot be read"
}
lassign $total total_resource total_demand total_usage total_tracks
set layer_tracks 0
foreach layer $layers {
  incr layer_tracks [lindex $layer end]
}
if {$layer_tracks != $total_tracks} {
  error "the congestion table gives $total_tracks tracks in total but $layer_tracks by layer"
}
if {$routable > 0 && $total_demand == 0} {
  error "the congestion table shows no demand, so no net was routed"
}

# locations
# the router marks each gcell whose boundary is over capacity once for all
# layers of one direction, with the tracks summed over those layers
set markers {}
if {[file exists $markers_file]} {
  set stream [open $markers_file]
  set marker_lines [split [read $stream] \n]
  close $stream
  set direction ""
  set figures ""
  foreach line $marker_lines {
    if {[regexp {^violation type:\s*(Horizontal|Vertical) congestion} $line -> direction]} {
      set figures ""
    } elseif {[regexp {capacity:(\d+)\s+usage:(\d+)\s+(?:congestion|overflow):(\d+)} $line \
        -> capacity usage over]} {
      set figures [list $capacity $usage $over]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line \
        -> x1 y1 x2 y2]} {
      if {$direction eq "" || $figures eq ""} {
        error "a marker of $markers_file has no direction or no figures"
      }
      lappend markers [list [string tolower $direction] $x1 $y1 $x2 $y2 {*}$figures]
      set direction ""
      set figures ""
    }
  }
}
set marker_tracks 0
foreach marker $markers {
  incr marker_tracks [lindex $marker end]
}
if {$marker_tracks != $total_tracks} {
  error "the congestion markers of $markers_file give $marker_tracks tracks and the\
    congestion table $total_tracks"
}

# edges over capacity
# the table gives tracks, not edges. Where the worst edge of a layer is one
# track over, its edges equal its tracks. Otherwise the count is bounded by the
# layer's worst edge and by the layers over capacity at each marker
proc bound_text {low high} {
  return [expr {$low == $high ? $low : "$low to $high"}]
}

set direction_layers {horizontal {} vertical {}}
set direction_worst {horizontal 0 vertical 0}
foreach layer $layers {
  lassign $layer name resource demand usage worst_h worst_v tracks
  foreach direction {horizontal vertical} worst [list $worst_h $worst_v] {
    if {$worst > 0} {
      dict lappend direction_layers $direction $name
      dict set direction_worst $direction [expr {max([dict get $direction_worst $direction], $worst)}]
    }
  }
}

set marker_low 0
set marker_high 0
foreach marker $markers {
  set direction [lindex $marker 0]
  set over [lindex $marker end]
  set worst [dict get $direction_worst $direction]
  if {$worst == 0} {
    error "a $direction marker of $markers_file lies on no layer that the table gives as over"
  }
  incr marker_low [expr {($over + $worst - 1) / $worst}]
  incr marker_high [expr {min($over, [llength [dict get $direction_layers $direction]])}]
}

set layer_bounds {}
set layer_low 0
set layer_high 0
foreach layer $layers {
  lassign $layer name resource demand usage worst_h worst_v tracks
  set worst [expr {max($worst_h, $worst_v)}]
  if {$tracks == 0} {
    set bounds {0 0}
  } else {
    set bounds [list [expr {($tracks + $worst - 1) / $worst}] [expr {$tracks - $worst + 1}]]
  }
  lappend layer_bounds $bounds
  incr layer_low [lindex $bounds 0]
  incr layer_high [lindex $bounds 1]
}
set edges_low [expr {max($marker_low, $layer_low)}]
set edges_high [expr {min($marker_high, $layer_high)}]
if {$edges_low > $edges_high} {
  error "the congestion table and markers disagree on the edges over capacity"
}

set rows {}
foreach layer $layers bounds $layer_bounds {
  lassign $layer name resource demand usage worst_h worst_v tracks
  lassign $bounds low high
  set low [expr {max($low, $edges_low - ($layer_high - $high))}]
  set high [expr {min($high, $edges_high - ($layer_low - [lindex $bounds 0]))}]
  lappend rows [format "%-7s %9d %9d %7.2f%% %6d %6d %7d %9s" $name $resource $demand $usage \
    $worst_h $worst_v $tracks [bound_text $low $high]]
}
set edges [bound_text $edges_low $edges_high]

# report
set stream [open $report_file w]
puts $stream "database $::env(OVERFLOW_DB)"
puts $stream "global route of $routed nets from scratch, signals on $::env(MIN_ROUTING_LAYER) to\
  $::env(MAX_ROUTING_LAYER), clocks on $::env(MIN_CLOCK_LAYER) to $::env(MAX_ROUTING_LAYER),\
  adjustments $::env(ROUTE_ADJUSTMENTS), $strips M5 strips at the SRAM pins"
puts $stream "overflow $total_tracks tracks on $edges gcell edges"
puts $stream ""
puts $stream [format "%-7s %9s %9s %8s %6s %6s %7s %9s" layer resource demand usage "max H" \
  "max V" tracks edges]
puts $stream [join $rows \n]
puts $stream [format "%-7s %9d %9d %7.2f%% %6s %6s %7d %9s" total $total_resource $total_demand \
  $total_usage "" "" $total_tracks $edges]
puts $stream ""
foreach direction {horizontal vertical} {
  set names [dict get $direction_layers $direction]
  puts $stream "$direction layers over capacity: [expr {$names eq {} ? {none} : [join $names {, }]}]"
}
if {[llength $markers] > 0} {
  puts $stream ""
  puts $stream [format "%-10s %-40s %8s %5s %6s" direction "gcell, um" capacity usage tracks]
}
foreach marker [lsort -real -index 2 [lsort -real -index 1 $markers]] {
  lassign $marker direction x1 y1 x2 y2 capacity usage over
  puts $stream [format "%-10s %-40s %8d %5d %6d" $direction "($x1, $y1) - ($x2, $y2)" $capacity \
    $usage $over]
}
close $stream
puts "overflow $total_tracks tracks on $edges gcell edges, see $report_file"
