set input_db $::env(METAL_START_DB)
set parasitics $::env(METAL_START_SPEF)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. eco allowances.tcl]
source [file join [file dirname [info script]] .. flow setup.tcl]

# latest arrival at the slow corner on every net that a cell drives, and the
# clock arrival at the flops of every leaf of the clk tree
set out [open $::env(METAL_ARRIVALS) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]/[[$iterm getMTerm] getName]]]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {$arrival > -1e30} {
      puts $out [format "net %s %.1f" [[$iterm getNet] getName] $arrival]
    }
    if {[[$iterm getMTerm] getName] eq "QN" || [string match ICG* [[$inst getMaster] getName]]} {
      set clock [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL"} {
        puts $out [format "clock %s %s %s %.1f" [$net getName] [$inst getName] [[$inst getMaster] getName] \
          [get_property $clock arrival_max_rise]]
      }
    }
  }
}
close $out
