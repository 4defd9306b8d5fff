# spare clusters: a grid over the logic band and a row of clusters in the south pin gap. Every input is tied low,
# so that the flop is held in reset with its clock off the tree, and every output is open. They are added after
# scan stitching and tie repair, so that no spare flop joins a chain and each cluster keeps its own ties.
set core [$block getCoreArea]
set spare_dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $spare_dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc spare_macro_box {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}*" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "spares: no macro matches $name"
}

proc inside_keepout {x y} {
  foreach box $::keepouts {
    lassign $box lx ly ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      return 1
    }
  }
  return 0
}

# a point inside a halo goes to the nearest free point on the edge of that halo
proc free_point {x y} {
  foreach box $::keepouts {
    lassign $box lx ly ux uy
    if {!($x > $lx && $x < $ux && $y > $ly && $y < $uy)} {
      continue
    }
    set core $::core
    set choices {}
    foreach point [list [list $lx $y] [list $ux $y] [list $x $ly] [list $x $uy]] {
      lassign $point px py
      if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
        continue
      }
      if {[inside_keepout $px $py]} {
        continue
      }
      lappend choices [list $px $py [expr {abs($px - $x) + abs($py - $y)}]]
    }
    if {![llength $choices]} {
      error "spares: no free point near [expr {$x / $::spare_dbu}] [expr {$y / $::spare_dbu}]"
    }
    return [lrange [lindex [lsort -real -index 2 $choices] 0] 0 1]
  }
  return [list $x $y]
}

set halo [expr {round($macro_halo * $spare_dbu)}]
set band_low [expr {[[spare_macro_box [lindex $south_west_macros 0]] yMax] + $halo}]
set band_high [expr {[[spare_macro_box [lindex $north_macros 0]] yMin] - $halo}]
set core_width [expr {double([$core xMax] - [$core xMin])}]
set centres {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {round([$core xMin] + $core_width * ($column + 0.5) / $spare_columns)}]
    set y [expr {round($band_low + ($band_high - $band_low) * ($row + 0.5) / $spare_rows)}]
    lappend centres [list r${row}c$column {*}[free_point $x $y]]
  }
}

# the south pin gap reaches the core's edge between the snapshot macro and the profile stack
set gap_low [expr {[[spare_macro_box [lindex $south_west_macros 0]] xMax] + $halo}]
set gap_high [expr {[tcl::mathfunc::min {*}[lmap name $south_east_macros {[spare_macro_box $name] xMin}]] - $halo}]
for {set column 0} {$column < $spare_gap_columns} {incr column} {
  set x [expr {round($gap_low + ($gap_high - $gap_low) * ($column + 0.5) / $spare_gap_columns)}]
  set y [expr {round(([$core yMin] + $band_low) / 2.0)}]
  lappend centres [list g$column $x $y]
}

set spares {}
foreach centre $centres {
  lassign $centre cluster x y
  set inputs {}
  foreach {kind master} $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$kind]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set index 0
  while {[llength $inputs]} {
    incr index
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tielo$index]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block spare_${cluster}_tielo${index}_net]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs 0 $spare_tie_fanout-1] {
      $iterm connect $net
    }
    set inputs [lrange $inputs $spare_tie_fanout end]
    lappend spares $tie
  }
}
puts "spares: [llength $spares] cells in [llength $centres] clusters of [expr {[llength $spare_kinds] / 2}] kinds and their ties"

# reach of the clusters once the cells are legal
proc spare_reach_check {} {
  global block spares spare_reach
  set dbu [$block getDbUnitsPerMicron]
  set places [dict create]
  foreach inst $spares {
    regexp {^spare_([^_]+)_} [$inst getName] -> cluster
    set box [$inst getBBox]
    dict lappend places $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set centres [lmap {cluster points} $places {
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  }]
  set reach 0
  set farthest ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest [tcl::mathfunc::min {*}[lmap centre $centres {
      expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}
    }]]
    if {$nearest > $reach} {
      set reach $nearest
      set farthest [format "%s at %.0f %.0f" [$inst getName] $x $y]
    }
  }
  puts [format "spares: every cell lies within %.0f um of a cluster (farthest %s), limit %d um" $reach $farthest \
    $spare_reach]
  if {$reach > $spare_reach} {
    error "spares: a cell lies farther than $spare_reach um from a spare cluster"
  }
}
