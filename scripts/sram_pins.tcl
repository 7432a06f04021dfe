# transitions at the SRAMs' pins and the loads on their outputs, at one corner
# of a routed layout on the sign-off's parasitics
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach library $::env(PINS_LIBS) {
  read_liberty $library
}
read_def $::env(PINS_DEF)
read_spef $::env(PINS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PINS_SDC)

set corner $::env(PINS_CORNER)
set out [open $::env(PINS_OUTPUT) w]
puts $out "corner\tpin\tkind\trise_ps\tfall_ps\tload_ff"
set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
if {[llength $srams] != 4} {
  error "[llength $srams] SRAMs found, 4 expected"
}

foreach sram $srams {
  foreach pin [get_pins -of_objects $sram] {
    set name [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set port [get_property $pin lib_pin_name]
    set kind data
    if {[get_property $pin direction] eq "output"} {
      set kind output
    } elseif {$port in {rclk wclk}} {
      set kind clock
    }

    # pins tied by a constant see no transition
    if {$kind ne "clock" && [sta::pin_sim_logic_value $pin] in {0 1}} continue
    set load ""
    if {$kind eq "output"} {
      sta::redirect_string_begin
      report_net -digits 4 [get_full_name $net]
      set report [sta::redirect_string_end]
      # unread bits of the word drive nothing
      if {[regexp {Number of loads:\s+0\y} $report]} continue
      if {![regexp {Total capacitance:\s+(?:[0-9.]+-)?([0-9.]+)} $report -> load]} {
        error "no total capacitance for [get_full_name $net]"
      }
    }
    puts $out [join [list $corner $name $kind [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $load] \t]
  }
}
close $out
