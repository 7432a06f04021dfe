# one spare clock buffer moves to the leaf of a port register that its port's
# buffer reaches only through a repair buffer, which the direct rule misses
proc behind_repeater {} {
  foreach term [$::block getBTerms] {
    if {![string match err_* [$term getName]]} {
      continue
    }
    foreach iterm [[$term getNet] getITerms] {
      set port_buffer [$iterm getInst]
      set pending [list [[$port_buffer findITerm Y] getNet]]
      set depth 0
      while {[llength $pending] > 0} {
        set next {}
        foreach net $pending {
          foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal]} {
              continue
            }
            if {$depth > 0 && [$load isClocked] == 0 && [[$inst getMaster] isSequential]
                && [$inst findITerm CLK] ne "NULL"} {
              return $inst
            }
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
              lappend next [[$inst findITerm Y] getNet]
            }
          }
        }
        set pending $next
        incr depth
      }
    }
  }
  error "no port register behind a repair buffer"
}

set register [behind_repeater]
set leaf [[$register findITerm CLK] getNet]
puts "spoiled: spare_engine_1_clkbuf onto [$leaf getName], the leaf of [$register getName]"
set buffer [$::block findInst spare_engine_1_clkbuf]
set input [$buffer findITerm A]
set old [$input getNet]
$buffer setDoNotTouch 0
$old setDoNotTouch 0
$input disconnect
$input connect $leaf
$buffer setDoNotTouch 1
