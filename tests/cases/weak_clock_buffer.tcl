set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(BAD_INPUT)
set block [ord::get_db_block]

# the tree buffer with the most loads becomes the weakest buffer of the kit
set weakest ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
  if {$loads > $most} {
    set most $loads
    set weakest $inst
  }
}
if {$weakest eq ""} {
  error "no clock tree buffer in $::env(BAD_INPUT)"
}
$weakest swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "[$weakest getName] with [expr {$most - 1}] loads is now BUFx2_ASAP7_75t_R"
write_def $::env(BAD_OUTPUT)
