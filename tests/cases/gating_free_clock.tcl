# the registers behind the cell peak's clock gate are moved onto the clock port's net
set gate [$block findInst u_energy.u_gate_peak.u_icg]
set clock_net [[$block findBTerm clk_core] getNet]
lassign [sinks_through_repeaters [[$gate findITerm GCLK] getNet]] sinks
foreach sink $sinks {
  set iterm [lindex $sink 0]
  $iterm disconnect
  $iterm connect $clock_net
}
