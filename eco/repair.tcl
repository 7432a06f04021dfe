set input_db $::env(RESULTS_DIR)/2_route.odb
set timing_corners {slow fast}
set parasitics $::env(RESULTS_DIR)/2_route.spef
set ::clock_tree_built 1
source [file join [file dirname [info script]] allowances.tcl]
source [file join [file dirname [info script]] .. flow setup.tcl]

set block [ord::get_db_block]
set reports $results/reports

# what the patch touched
proc read_list {path} {
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

set patch_cells [read_list $reports/patch_cells.txt]
set patch_nets [read_list $reports/patch_nets.txt]
set patch_pins {}
foreach name $patch_cells {
  lappend patch_pins {*}[get_pins -of_objects [get_cells $name] -filter "direction == input"]
}

proc worst_through {pins kind} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay $kind -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_patch_timing {title} {
  set setup [worst_through $::patch_pins max]
  set hold [worst_through $::patch_pins min]
  puts [format "%s: worst setup %.1f ps, hold %.1f ps; through the patch setup %.1f ps, hold %.1f ps; %d limit violations" \
    $title [worst_slack -max] [worst_slack -min] $setup $hold [count_limit_violations]]
  return [list $setup $hold]
}

lassign [report_patch_timing "routed patch"] setup hold
set timing_report $reports/patch_timing.rpt
report_checks -through $patch_pins -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $timing_report
report_checks -through $patch_pins -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $timing_report

# repair on the touched paths
# every other cell and net of release 1.0 is held as it is, so that repair can
# only size the patch's cells and buffer its nets
set margin $::env(ECO_HOLD_MARGIN)
set limits [count_limit_violations]
if {$setup < 0 || $hold < $margin || $limits > 0} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set held_cells [get_cells *]
  set held_nets [get_nets *]
  set_dont_touch $held_cells
  set_dont_touch $held_nets
  unset_dont_touch [get_cells $patch_cells]
  unset_dont_touch [get_nets -quiet $patch_nets]

  global_route -start_incremental
  repair_limits
  repair_timing -setup -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin $margin
  # fill makes room for the repair's cells and closes the gaps after it
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      dict unset before [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getName] ni $patch_cells
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose -report_file_name $reports/repair_placement.rpt

  set rewired [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set rewired [$net getName] $net
      }
    }
  }
  dict for {name net} $rewired {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "repair rewires [dict size $rewired] nets"
  global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt
  global_connect
  check_supplies
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/repair_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  unset_dont_touch $held_cells
  unset_dont_touch $held_nets
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/3_repair.spef
  read_spef $results/3_repair.spef
  report_patch_timing "repaired patch"
} else {
  puts "the patch needs no repair"
  file copy -force $parasitics $results/3_repair.spef
}

# margin of the start's worst paths
# the patch's wires pass the accumulator paths that set the worst setup slack,
# and their coupling can take a fraction of a picosecond from them that the
# extraction of the flow does not resolve but that of the sign-off does. Every
# path within a guard of the start's worst slack gets faster cells of its own
# footprint and pins in place, so that no wire changes
set start_timing [open $reports/start_timing.txt]
set start_setup [lindex [regexp -inline -line {^setup (\S+)$} [read $start_timing]] 1]
close $start_timing
set aim [expr {$start_setup + $::env(ECO_SETUP_GUARD)}]
set near [find_timing_paths -path_delay max -slack_max $aim -group_path_count 100 -endpoint_path_count 1]
set guarded {}
foreach path $near {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] == 1 && ![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      lappend guarded [get_full_name $cell]
    }
  }
}
set guarded [lsort -unique $guarded]
puts [format "start's worst setup %.1f ps: %d paths within %s ps, %d cells on them" \
  $start_setup [llength $near] $::env(ECO_SETUP_GUARD) [llength $guarded]]
if {[llength $guarded] > 0} {
  set masters [dict create]
  foreach name $guarded {
    dict set masters $name [get_property [get_cells $name] ref_name]
  }
  set_dont_touch [get_cells *]
  unset_dont_touch [get_cells $guarded]
  repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $aim
  unset_dont_touch [get_cells *]
  set swapped 0
  dict for {name master} $masters {
    set now [get_property [get_cells $name] ref_name]
    if {$now ne $master} {
      puts "  $name: $master to $now"
      incr swapped
    }
  }
  puts "$swapped cells changed their flavour in place"
  report_patch_timing "guarded patch"
}

write_db $results/3_repair.odb
write_def $results/3_repair.def
