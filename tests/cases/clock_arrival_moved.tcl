# the reference arrival 0.15 ns earlier at every corner, and SRAM leads held to 0.2 ns
set moved {}
foreach {reference_corner mean} $clock_arrival_reference {
  lappend moved $reference_corner [expr {$mean - 0.15}]
}
set clock_arrival_reference $moved
set sram_lead_max 0.2
