# groups of at most size items {payload x y}, cut in turn across the longer side
proc split_by_location {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  concat [split_by_location [lrange $sorted 0 $cut-1] $size] [split_by_location [lrange $sorted $cut end] $size]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_location {iterm} {
  set inst [$iterm getInst]
  if {[$inst isPlaced]} {
    return [centre $inst]
  }
  return {0 0}
}

proc group_centre {group} {
  set count [llength $group]
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}
