# the upper profile macro moved 20 um down into the channel, one cell pushed into the lower macro's halo, one
# into the blocked slot between the north macros, and an east port moved down beside the stack
proc case_macro {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "case: no macro matches $pattern"
}
set case_dbu [$block getDbUnitsPerMicron]

set upper [case_macro *u_prof1*]
set box [$upper getBBox]
$upper setPlacementStatus PLACED
$upper setLocation [$box xMin] [expr {[$box yMin] - 20 * $case_dbu}]

set lower [[case_macro *u_prof0*] getBBox]
set west [[case_macro *u_snap0*] getBBox]
set places [list [list [expr {[$lower xMin] + 10 * $case_dbu}] [expr {[$lower yMax] + 5 * $case_dbu}]] \
  [list [expr {[$west xMax] + 25 * $case_dbu}] [expr {[$west yMin] + 50 * $case_dbu}]]]
foreach inst [$block getInsts] {
  if {![llength $places]} {
    break
  }
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set places [lassign $places place]
  $inst setLocation {*}$place
}

set port [$block findBTerm m_dsp_tvalid]
foreach pin [$port getBPins] {
  foreach shape [$pin getBoxes] {
    set layer [$shape getTechLayer]
    set x [$shape xMin]
    set height [expr {[$shape yMax] - [$shape yMin]}]
    set width [expr {[$shape xMax] - [$shape xMin]}]
  }
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
set y [expr {[$lower yMax] + 40 * $case_dbu}]
odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
$pin setPlacementStatus PLACED
