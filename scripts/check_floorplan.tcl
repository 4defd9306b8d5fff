source flow/settings.tcl
source flow/location.tcl
source flow/broadcast.tcl

# targets of the floorplan and scan plan
# outlines frozen with their netlists, die and core corners in um and the starting utilization, by the settings
# file that the flow reads after its own (none for release 1.0)
set frozen_outlines {
  {} {die {0 0 1837.44 1232.28} core {10.08 11.34 1827.36 1220.94} utilization 54.0}
  compact/settings.tcl {die {0 0 1692.96 1137.78} core {10.08 11.34 1682.88 1126.44} utilization 63.84}
}
# release 2.1 keeps release 2.0's outline
dict set frozen_outlines lp/settings.tcl [dict get $frozen_outlines compact/settings.tcl]
set utilization_tolerance 0.5
set target_aspect 1.5
set target_halo 20.0
set target_chains 16
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set chip_layer TopMetal2
set spare_pattern spare_*
set pin_edges [list west $west_pins east $east_pins south $south_pins]

set overrides [expr {[info exists ::env(FLOW_OVERRIDES)] ? $::env(FLOW_OVERRIDES) : ""}]
if {![dict exists $frozen_outlines $overrides]} {
  puts "FAIL no frozen outline for the settings '$overrides'"
  puts "check_floorplan: 1 failures"
  exit 1
}
set frozen_die [dict get $frozen_outlines $overrides die]
set frozen_core [dict get $frozen_outlines $overrides core]
set target_utilization [dict get $frozen_outlines $overrides utilization]
puts "check_floorplan: settings flow/settings.tcl[expr {$overrides eq "" ? "" : " and $overrides"}]"

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "pass $message"
}
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

set core [$block getCoreArea]
set die [$block getDieArea]

# frozen outline, in the layout and in the flow's settings
proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}
}
proc corners {box} {
  join [lmap value $box {format %.7g $value}] " "
}
proc same_box {left right} {
  foreach a $left b $right {
    if {$b eq "" || abs($a - $b) > 1e-6} {
      return 0
    }
  }
  return 1
}
set outline_failures $failures
foreach {name layout setting frozen} [list die [box_um $die] $die_area $frozen_die core [box_um $core] $core_area $frozen_core] {
  if {![same_box $layout $frozen]} {
    fail "$name ([corners $layout]) um differs from the frozen outline ([corners $frozen])"
  }
  if {![same_box $setting $frozen]} {
    fail "the flow's $name setting ([corners $setting]) differs from the frozen outline ([corners $frozen])"
  }
}
if {$failures == $outline_failures} {
  pass [format "frozen outline, die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] \
    [um [$core dx]] [um [$core dy]]]
}

# starting utilization of this netlist and aspect of the frozen core
set counts [open $synth_dir/counts.txt]
set figures [dict create {*}[read $counts]]
close $counts
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
set starting [expr {100.0 * ([dict get $figures cell_area_um2] + [dict get $figures macro_area_um2]) / $core_um2}]
if {abs($starting - $target_utilization) > $utilization_tolerance} {
  fail [format "starting utilization %.2f%%, target %.2f%% within %.1f" $starting $target_utilization $utilization_tolerance]
} else {
  pass [format "starting utilization %.2f%%" $starting]
}
set aspect_now [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect_now - $target_aspect) > 0.01} {
  fail [format "core aspect %.3f, target %.2f" $aspect_now $target_aspect]
} else {
  pass [format "core aspect %.3f" $aspect_now]
}

# macro places derived from the core setting, as the floorplan puts them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_names [lmap inst $macros {$inst getName}]
set macro_of [dict create]
foreach name [concat $north_macros $south_west_macros $south_east_macros] {
  set found [lsearch -all -inline -glob $macro_names "*${name}*"]
  if {[llength $found] != 1} {
    fail "[llength $found] macros match $name"
    continue
  }
  dict set macro_of $name [$block findInst [lindex $found 0]]
}
proc snap {value} {
  global manufacturing_grid dbu
  expr {round(round($value / $manufacturing_grid) * $manufacturing_grid * $dbu)}
}
proc planned_box {name lx ly} {
  global plan macro_of
  if {![dict exists $macro_of $name]} {
    return
  }
  set master [[dict get $macro_of $name] getMaster]
  set x [snap $lx]
  set y [snap $ly]
  dict set plan $name box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
  dict set plan $name inst [dict get $macro_of $name]
}
proc master_um {name side} {
  global macro_of
  if {![dict exists $macro_of $name]} {
    return 0.0
  }
  um [[[dict get $macro_of $name] getMaster] get$side]
}

set plan [dict create]
lassign $core_area core_lx core_ly core_ux core_uy
set north_west [lindex $north_macros 0]
set north_east [lindex $north_macros 1]
set south_west [lindex $south_west_macros 0]
planned_box $north_west [expr {$core_lx + $macro_halo}] \
  [expr {$core_uy - $macro_halo - [master_um $north_west Height]}]
planned_box $north_east [expr {$core_ux - $macro_halo - [master_um $north_east Width]}] \
  [expr {$core_uy - $macro_halo - [master_um $north_east Height]}]
planned_box $south_west [expr {$core_lx + $macro_halo}] [expr {$core_ly + $macro_halo}]
set orientations [dict create $north_west R0 $north_east R0 $south_west MX]
set x [expr {$core_ux - $macro_halo}]
if {[info exists profile_channel]} {
  set y [expr {$core_ly + $macro_halo}]
  foreach name $south_east_macros {
    planned_box $name [expr {$x - [master_um $name Width]}] $y
    set y [expr {$y + [master_um $name Height] + $profile_channel}]
    dict set orientations $name MX
  }
} else {
  foreach name [lreverse $south_east_macros] {
    set x [expr {$x - [master_um $name Width]}]
    planned_box $name $x [expr {$core_ly + $macro_halo}]
    set x [expr {$x - 2 * $macro_halo}]
    dict set orientations $name MX
  }
}

# macro orientation, place and grid
set grid [$tech getManufacturingGrid]
dict for {name target} $orientations {
  if {![dict exists $plan $name]} {
    continue
  }
  set inst [dict get $plan $name inst]
  set box [$inst getBBox]
  lassign [dict get $plan $name box] lx ly
  if {[$inst getOrient] ne $target} {
    fail "$name has orientation [$inst getOrient], target $target"
  } elseif {[$box xMin] != $lx || [$box yMin] != $ly} {
    fail [format "%s lies at %.3f %.3f um, target %.3f %.3f from the core" $name [um [$box xMin]] [um [$box yMin]] \
      [um $lx] [um $ly]]
  } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  } else {
    pass [format "%s %s at %.3f %.3f um" $name $target [um $lx] [um $ly]]
  }
}
if {[llength $macros] != [dict size $orientations]} {
  fail "[llength $macros] macros in the layout, [dict size $orientations] in the plan"
}

# the channel between the stacked profile macros, as placed
if {[info exists profile_channel] && [dict exists $plan [lindex $south_east_macros 0]] &&
    [dict exists $plan [lindex $south_east_macros 1]]} {
  lassign $south_east_macros lower upper
  set channel [um [expr {[[[dict get $plan $upper inst] getBBox] yMin] - [[[dict get $plan $lower inst] getBBox] yMax]}]]
  if {abs($channel - $profile_channel) > 1e-6} {
    fail [format "profile channel of %.2f um between %s and %s, target %.1f" $channel $lower $upper $profile_channel]
  } else {
    pass [format "profile channel of %.2f um between %s and %s" $channel $lower $upper]
  }
}
if {$macro_halo < $target_halo} {
  fail "the flow's halo is $macro_halo um, target $target_halo"
}

# keep-outs, without the spare cells
set spares 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]]} {
    incr spares
    if {[$inst findITerm $scan_data_pin] ne "NULL"} {
      incr spare_flops
    }
  }
}
puts "spare cells ($spare_pattern) left out: $spares, $spare_flops of them scan flops"

proc overlaps {box lx ly ux uy} {
  expr {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy}
}
set cells [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [string match $spare_pattern [$inst getName]]} {
    continue
  }
  set inst
}]
set halo [expr {round($target_halo * $dbu)}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[overlaps $box [expr {[$keep xMin] - $halo}] [expr {[$keep yMin] - $halo}] [expr {[$keep xMax] + $halo}] \
        [expr {[$keep yMax] + $halo}]]} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders} {
  fail "$intruders cells in macro halos"
} else {
  pass "macro halos are clear"
}

# slots between planned halos narrower than a channel, which the floorplan blocks
if {[info exists macro_min_channel]} {
  set flow_halo [expr {round($macro_halo * $dbu)}]
  set keepouts {}
  dict for {name planned} $plan {
    lassign [dict get $planned box] lx ly ux uy
    lappend keepouts [list $name [expr {max($lx - $flow_halo, [$core xMin])}] [expr {max($ly - $flow_halo, [$core yMin])}] \
      [expr {min($ux + $flow_halo, [$core xMax])}] [expr {min($uy + $flow_halo, [$core yMax])}]]
  }
  set limit [expr {$macro_min_channel * $dbu}]
  set slots {}
  foreach first $keepouts {
    foreach second $keepouts {
      lassign $first name1 lx1 ly1 ux1 uy1
      lassign $second name2 lx2 ly2 ux2 uy2
      set gap_x [expr {$lx2 - $ux1}]
      set gap_y [expr {$ly2 - $uy1}]
      if {$gap_x > 0 && $gap_x < $limit && min($uy1, $uy2) > max($ly1, $ly2)} {
        lappend slots [list "$name1 and $name2" $ux1 [expr {max($ly1, $ly2)}] $lx2 [expr {min($uy1, $uy2)}]]
      } elseif {$gap_y > 0 && $gap_y < $limit && min($ux1, $ux2) > max($lx1, $lx2)} {
        lappend slots [list "$name1 and $name2" [expr {max($lx1, $lx2)}] $uy1 [expr {min($ux1, $ux2)}] $ly2]
      }
    }
  }
  foreach slot $slots {
    lassign $slot between lx ly ux uy
    set width [um [expr {min($ux - $lx, $uy - $ly)}]]
    set blocked 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $lx && [$box yMin] <= $ly && [$box xMax] >= $ux && [$box yMax] >= $uy} {
        set blocked 1
      }
    }
    if {!$blocked} {
      fail [format "the slot of %.2f um between %s has no placement blockage" $width $between]
    }
    set inside 0
    foreach inst $cells {
      if {[overlaps [$inst getBBox] $lx $ly $ux $uy]} {
        incr inside
        if {$inside <= 5} {
          puts "  [$inst getName] lies in the blocked slot between $between"
        }
      }
    }
    if {$inside} {
      fail "$inside cells in the blocked slot between $between"
    } elseif {$blocked} {
      pass [format "slot of %.2f um between %s blocked and clear" $width $between]
    }
  }
  if {![llength $slots]} {
    pass "no slot between halos narrower than $macro_min_channel um"
  }
}

# pin edges and ranges, as the floorplan constrains them
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set ranges [dict create]
if {[dict exists $plan $south_west] && [dict exists $plan $north_west]} {
  set flow_halo [expr {round($macro_halo * $dbu)}]
  set band_ly [snap [expr {$core_ly + 2 * $macro_halo + [master_um $south_west Height]}]]
  set band_uy [snap [expr {$core_uy - 2 * $macro_halo - [master_um $north_west Height]}]]
  set east_ly $band_ly
  set gap_ux [snap $core_ux]
  foreach name $south_east_macros {
    if {![dict exists $plan $name]} {
      continue
    }
    lassign [dict get $plan $name box] lx ly ux uy
    if {[info exists profile_channel]} {
      set east_ly [expr {max($east_ly, $uy + $flow_halo)}]
    }
    set gap_ux [expr {min($gap_ux, $lx - $flow_halo)}]
  }
  set gap_lx [expr {[lindex [dict get $plan $south_west box] 2] + $flow_halo}]
  dict set ranges west [list $band_ly $band_uy]
  dict set ranges east [list $east_ly $band_uy]
  dict set ranges south [list $gap_lx $gap_ux]
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set target ""
  foreach {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set target $edge
      }
    }
  }
  incr checked
  set edge [pin_edge $bterm]
  set box [$bterm getBBox]
  set along [expr {$edge eq "south" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  if {$target eq ""} {
    fail "port $name has no edge in the plan"
    incr misplaced
  } elseif {$edge ne $target} {
    fail "port $name is on the $edge edge, target $target"
    incr misplaced
  } elseif {![dict exists $ranges $edge]} {
    fail "port $name has no range on the $edge edge"
    incr misplaced
  } elseif {$along < [lindex [dict get $ranges $edge] 0] || $along > [lindex [dict get $ranges $edge] 1]} {
    lassign [dict get $ranges $edge] low high
    fail [format "port %s at %.3f um on the %s edge, outside %.3f to %.3f" $name [um $along] $edge [um $low] [um $high]]
    incr misplaced
  }
}
if {!$misplaced} {
  pass "$checked ports on their edges and in their ranges"
  dict for {edge range} $ranges {
    puts [format "  %s %.3f to %.3f um" $edge {*}[lmap value $range {um $value}]]
  }
}

# pin positions of an earlier release, where the settings name them
if {[info exists pin_positions]} {
  set moved 0
  foreach position $pin_positions {
    lassign $position name layer x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "port $name of the settings' pin positions is not in the layout"
      incr moved
      continue
    }
    set box [$bterm getBBox]
    set at_x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set at_y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set at_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {abs($at_x - $x) > 0.001 || abs($at_y - $y) > 0.001 || $at_layer ne $layer} {
      fail [format "port %s at (%.3f, %.3f) on %s, the settings give (%.3f, %.3f) on %s" $name $at_x $at_y \
        $at_layer $x $y $layer]
      incr moved
    }
  }
  if {!$moved} {
    pass "[llength $pin_positions] ports at the positions that the settings give"
  }
}

# scan chains from each scan_in to its scan_out
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm $scan_data_pin] ne "NULL" && ![string match $spare_pattern [$inst getName]]} {
    dict set scan_flops $inst 1
  }
}
set first_stages {}
foreach inst [dict keys $scan_flops] {
  if {![string match $synchronizer_pattern [$inst getName]]} {
    continue
  }
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [string match $synchronizer_pattern [[$load getInst] getName]]} {
      lappend first_stages $inst
    }
  }
}
set lengths {}
set stitched [dict create]
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm ${scan_in_port}\[$chain\]]
  if {$bterm eq "NULL"} {
    fail "no port ${scan_in_port}\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last NULL
  while 1 {
    set next NULL
    set out_port ""
    lassign [sinks_through_repeaters $net] sinks
    foreach entry $sinks {
      set iterm [lindex $entry 0]
      if {[[$iterm getMTerm] getName] eq $scan_data_pin} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      foreach port_net [concat [list $net] [lmap repeater [lindex [sinks_through_repeaters $net] 1] {output_nets $repeater}]] {
        foreach port [$port_net getBTerms] {
          set out_port [$port getName]
        }
      }
      break
    }
    if {[string match $spare_pattern [$next getName]]} {
      fail "chain $chain runs into the spare flop [$next getName]"
      break
    }
    if {[dict exists $stitched $next]} {
      fail "chain $chain runs into a flop of another chain"
      break
    }
    dict set stitched $next $chain
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {$out_port ne "${scan_out_port}\[$chain\]"} {
    fail "chain $chain from ${scan_in_port}\[$chain\] ends at '$out_port' after $length flops"
  }
  if {$last in $first_stages} {
    fail "chain $chain ends on the synchronizer's first stage [$last getName]"
  }
  lappend lengths $length
}
set unstitched [expr {[dict size $scan_flops] - [dict size $stitched]}]
if {[llength $lengths] == $target_chains} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    fail "chain lengths from $shortest to $longest flops"
  } else {
    pass "$target_chains chains of $shortest to $longest flops"
  }
}
if {$unstitched} {
  fail "$unstitched scan flops are in no chain"
}
set enable_sinks [lindex [sinks_through_repeaters [[$block findBTerm $scan_enable_port] getNet]] 0]
set enabled 0
foreach entry $enable_sinks {
  if {[[[lindex $entry 0] getMTerm] getName] eq $scan_enable_pin && [dict exists $scan_flops [[lindex $entry 0] getInst]]} {
    incr enabled
  }
}
if {$enabled != [dict size $scan_flops]} {
  fail "$scan_enable_port reaches $enabled of [dict size $scan_flops] scan flops"
} else {
  pass "$scan_enable_port reaches every scan flop"
}

# layers
lassign [split $signal_layers -] low_layer high_layer
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
if {[[$tech findLayer $high_layer] getRoutingLevel] > $top_level || [[$tech findLayer $low_layer] getRoutingLevel] < 1} {
  fail "the flow routes signals on $signal_layers, target Metal1 to $top_signal_layer"
} else {
  pass "signals on $signal_layers"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
      if {$supply && [$layer getName] ne $supply_pin_layer} {
        fail "supply pin [$bterm getName] on [$layer getName], target $supply_pin_layer"
      } elseif {!$supply && [$layer getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] on [$layer getName], above $top_signal_layer"
      }
    }
  }
}
set supply_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_pins [llength [$net getBTerms]]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [$via getTopLayer] [$via getBottomLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      if {$chip_layer in [lmap layer $layers {$layer getName}]} {
        fail "[$net getName] has a shape on $chip_layer"
        break
      }
    }
  }
}
if {$supply_pins == 0} {
  fail "no supply pins"
} else {
  pass "supply pins on $supply_pin_layer, nothing on $chip_layer"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets met"
exit 0
