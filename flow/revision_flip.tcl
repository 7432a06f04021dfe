read_db $::env(FLIP_INPUT_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] revision_vias.tcl]

set bit $::env(FLIP_BIT)
set ties [revision_find]
if {![dict exists $ties $bit]} {
  error "no revision tie for bit $bit"
}
set tie [dict get $ties $bit]
set partner [revision_partner $bit $tie]
set tie_pin [revision_output $tie]
set partner_pin [revision_output $partner]
set net [$tie_pin getNet]
if {$net eq "NULL" || [$partner_pin getNet] ne "NULL"} {
  error "revision bit $bit: [$tie getName] must drive the bit net and [$partner getName] nothing"
}

set old [revision_cover $net $tie_pin]
set new [revision_cover $net $partner_pin]
if {[llength [dict get $old landed]] != 1 || ![lindex [dict get $old landed] 0 2]} {
  error "revision bit $bit: [$net getName] has no single whole via onto [$tie_pin getName]"
}
if {[llength [dict get $new sites]] == 0} {
  error "revision bit $bit: [$net getName] has no metal over a via site on [$partner getName]"
}
lassign [lindex [dict get $old landed] 0] old_x old_y
lassign [lindex [dict get $new sites] 0] new_x new_y

# the V1 moves to the partner, which takes the tie's place on the bit net
set via [dict get $old via]
revision_remove_via $net $via $old_x $old_y
revision_add_via $net $via $new_x $new_y
revision_reconnect $tie_pin NULL
revision_reconnect $partner_pin $net
puts "revision bit $bit: [$via getName] moved from [revision_um $old_x $old_y] on [$tie getName]\
  to [revision_um $new_x $new_y] on [$partner getName], which now drives [$net getName]"

# a self-test spoils the copy after the change
if {[info exists ::env(FLIP_SPOIL)]} {
  source $::env(FLIP_SPOIL)
}

file mkdir $::env(FLIP_OUTPUT_DIR)
write_def $::env(FLIP_OUTPUT_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLIP_OUTPUT_DIR)/final.v
