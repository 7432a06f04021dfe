# one spare clock buffer goes back to its tie, one moves to a leaf behind a
# clock gate, and one drives a net of its own
proc spoil_input {inst net} {
  set input [$inst findITerm A]
  set old [$input getNet]
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $input disconnect
  $input connect $net
  $inst setDoNotTouch 1
}

set buffer [$::block findInst spare_engine_1_clkbuf]
set tie [$::block findNet spare_engine_1_hi]
spoil_input $buffer $tie
$tie setDoNotTouch 1

# first net under a clock gate that clocks a flop
proc gated_leaf {} {
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[string match SDF* [$master getName]]} {
          return $net
        }
        if {[string match BUF* [$master getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
          if {$next ne "NULL"} {
            lappend pending $next
          }
        }
      }
    }
  }
  error "no flop behind a clock gate"
}
spoil_input [$::block findInst spare_lane2_0_clkbuf] [gated_leaf]

set buffer [$::block findInst spare_east0_0_clkbuf]
$buffer setDoNotTouch 0
[$buffer findITerm Y] connect [odb::dbNet_create $::block spare_east0_0_clock]
$buffer setDoNotTouch 1
