set input_db $::env(RESULTS_DIR)/final.odb
set timing_corners $::env(VIEW_CORNER)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set tag [dict get $corner_tags $timing_corners]
file mkdir $views

# parasitics of the routed metal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$tag.spef
read_spef $views/${design}_$tag.spef

# timing view, one corner per session so that no corner's delays leak into another
write_timing_model -library_name ${design}_$tag -corner $timing_corners $views/${design}_$tag.lib

# corner-independent views, written once
if {$timing_corners eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  write_sdc $views/$design.sdc
}
