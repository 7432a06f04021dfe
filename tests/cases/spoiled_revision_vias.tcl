# for each revision bit of REVISION_SPOIL_BITS, the bit net loses its M2 wire
# and patches over the pin of the open tie of its pair, as a route that never
# reached that pin, or a change that cut the wire back with the via, leaves it
if {[info commands revision_read_wire] eq ""} {
  uplevel #0 [list source [file join $::revision_folder revision_vias.tcl]]
}
set half [expr {[[[ord::get_db_tech] findLayer M2] getWidth] / 2}]

foreach bit $::env(REVISION_SPOIL_BITS) {
  set tie [dict get [revision_find] $bit]
  set partner [revision_partner $bit $tie]
  set open $partner
  set net [[revision_output $tie] getNet]
  if {$net eq "NULL"} {
    set open $tie
    set net [[revision_output $partner] getNet]
  }
  set pins [lindex [revision_pin_boxes [revision_output $open]] 1]

  set kept {}
  foreach path [revision_read_wire [$net getWire]] {
    lassign $path layer type items
    set points {}
    foreach item $items {
      if {[lindex $item 0] eq "point"} {
        lappend points [lrange $item 1 2]
      } elseif {[lindex $item 0] eq "rect"} {
        lassign [lindex $points end] x y
        lassign [lrange $item 1 end] lx ly ux uy
        lappend points [list [expr {$x + $lx + $half}] [expr {$y + $ly + $half}]] \
          [list [expr {$x + $ux - $half}] [expr {$y + $uy - $half}]]
      }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set box [list [expr {[tcl::mathfunc::min {*}$xs] - $half}] [expr {[tcl::mathfunc::min {*}$ys] - $half}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $half}] [expr {[tcl::mathfunc::max {*}$ys] + $half}]]
    set over 0
    foreach pin $pins {
      if {[$layer getName] eq "M2" && [lsearch -index 0 $items via] < 0 && [revision_overlaps $box $pin]} {
        set over 1
      }
    }
    if {!$over} {
      lappend kept $path
    }
  }
  revision_write_wire $net $kept
  puts "spoiled: [$net getName] loses its M2 wire over [$open getName]"
}
