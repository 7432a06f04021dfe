set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(MAPS_DEF)
source $platform/openRoad/make_tracks.tcl

# global route of the placed design, with the layers and adjustments of the
# route stage, for the congestion map
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(MAPS_DIR)/congestion.rpt

# heat maps in 10 um bins, each written as a picture and a table
proc draw_maps {} {
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
  foreach {map control file} {
    Placement "Placement Density" density
    Routing "Routing Congestion" congestion
  } {
    gui::set_heatmap $map GridX 10
    gui::set_heatmap $map GridY 10
    gui::set_heatmap $map ShowLegend 1
    gui::set_heatmap $map rebuild
    gui::set_display_controls "Heat Maps/$control" visible true
    file delete -force $::env(MAPS_DIR)/$file.png
    save_image -width $::env(MAPS_WIDTH) $::env(MAPS_DIR)/$file.png
    if {![file exists $::env(MAPS_DIR)/$file.png]} {
      error "no picture written for the map $map"
    }
    gui::dump_heatmap $map $::env(MAPS_DIR)/$file.csv
    gui::set_display_controls "Heat Maps/$control" visible false
  }
}

gui::show draw_maps false
