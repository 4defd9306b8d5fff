# one cell of release 1.0 is moved by a site before the new cells are legalized
set moved [$block findInst u_seq.wake_start_q\$_DFF_PP0_]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 480}] $y
$moved setPlacementStatus LOCKED
