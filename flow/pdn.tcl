set input_db $::env(RESULTS_DIR)/3_scan.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)

# rows and taps
# row ends take a tap as well, so that the short rows of the SRAM channel are
# tapped from both ends
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# signals stop at M7, so the mesh on M8 and M9 is the block's supply pins. M5, M6
# and M7 carry straps down to the rails and to the M4 supply pins of the SRAMs
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.384 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays above M6 sit closer than the cut spacing rules allow, so
# the cut pitch is given for each of those layer pairs
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# its halo is half the row keep-out, so that the rails next to an SRAM still meet
# a strap of the core grid
set grid_halo [expr {$halo / 2}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# supply check
check_supplies
check_power_grid -net VDD -floorplanning -error_file $results/reports/grid_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $results/reports/grid_VSS.rpt

write_db $results/4_pdn.odb
write_def $results/4_pdn.def
