# one functional scan flop loses its clock, so that the setup check lists it beside the spare flops
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    [$inst findITerm CLK] disconnect
    puts "case: [$inst getName] has no clock"
    break
  }
}
