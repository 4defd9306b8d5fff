# a scan flop outside the spare pattern, its clock, data, scan and reset pins tied to a tie cell of its own, at the
# core's south-west corner, which lies in an SRAM's halo and holds no cell
set master_flop [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set master_tie [[ord::get_db] findMaster sg13g2_tielo]
set flop [odb::dbInst_create $block $master_flop case_tied_dff]
set tie [odb::dbInst_create $block $master_tie case_tied_tielo]
set core [$block getCoreArea]
$flop setLocation [$core xMin] [$core yMin]
$tie setLocation [expr {[$core xMin] + [$master_flop getWidth]}] [$core yMin]
foreach inst [list $flop $tie] {
  $inst setPlacementStatus PLACED
}

set low [odb::dbNet_create $block case_tied_low]
[$tie findITerm L_LO] connect $low
foreach pin {CLK D SCD SCE RESET_B} {
  [$flop findITerm $pin] connect $low
}
