# clk_core moved 10 um east along the south edge, still inside its span
set case_dbu [$block getDefUnits]
set port [$block findBTerm clk_core]
foreach pin [$port getBPins] {
  foreach shape [$pin getBoxes] {
    set layer [$shape getTechLayer]
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  odb::dbBPin_destroy $pin
}
lassign $box x_min y_min x_max y_max
set pin [odb::dbBPin_create $port]
set shift [expr {10 * $case_dbu}]
odb::dbBox_create $pin $layer [expr {$x_min + $shift}] $y_min [expr {$x_max + $shift}] $y_max
$pin setPlacementStatus PLACED
