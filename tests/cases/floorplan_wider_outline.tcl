# an outline sized from a larger netlist: die and core one site wider, in the layout and in the settings
set wider [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
set old_die [$block getDieArea]
$block setDieArea [odb::new_Rect [$old_die xMin] [$old_die yMin] [expr {[$old_die xMax] + $wider}] [$old_die yMax]]
lset die_area 2 [expr {[lindex $die_area 2] + 0.48}]
lset core_area 2 [expr {[lindex $core_area 2] + 0.48}]
