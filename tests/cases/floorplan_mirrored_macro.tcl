# a north macro turned to face north, and one cell pushed into the halo below it
set macro [lindex [lmap inst [$block getInsts] {
  expr {[string match *u_snap0* [$inst getName]] ? $inst : [continue]}
}] 0]
$macro setPlacementStatus PLACED
$macro setOrient MX
set box [$macro getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [$box xMin] [expr {[$box yMin] - 5 * [$block getDbUnitsPerMicron]}]
    break
  }
}
