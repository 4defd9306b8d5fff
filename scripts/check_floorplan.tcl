source flow/settings.tcl
source flow/location.tcl
source flow/broadcast.tcl

# targets of the floorplan and scan plan
set target_utilization 54.0
set utilization_tolerance 0.5
set target_aspect 1.5
# outline frozen with the RTL: die and core corners in um
set frozen_die {0 0 1837.44 1232.28}
set frozen_core {10.08 11.34 1827.36 1220.94}
set target_halo 20.0
set target_chains 16
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set chip_layer TopMetal2
set macro_rows {u_snap0 {north R0} u_snap1 {north R0} u_snap2 {south MX} u_prof0 {south MX} u_prof1 {south MX}}
set pin_edges [list west $west_pins east $east_pins south $south_pins]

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
    fail "$name ([join $layout { }]) um differs from the frozen outline ([join $frozen { }])"
  }
  if {![same_box $setting $frozen]} {
    fail "the flow's $name setting ([join $setting { }]) differs from the frozen outline ([join $frozen { }])"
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
  fail [format "starting utilization %.2f%%, target %.1f%% within %.1f" $starting $target_utilization $utilization_tolerance]
} else {
  pass [format "starting utilization %.2f%%" $starting]
}
set aspect_now [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect_now - $target_aspect) > 0.01} {
  fail [format "core aspect %.3f, target %.2f" $aspect_now $target_aspect]
} else {
  pass [format "core aspect %.3f" $aspect_now]
}

# macro rows, orientation and grid
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set grid [$tech getManufacturingGrid]
foreach {name target} $macro_rows {
  lassign $target row orientation
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "*${name}*"]
  if {[llength $found] != 1} {
    fail "[llength $found] macros match $name"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set box [$inst getBBox]
  set side [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "north" : "south"}]
  if {[$inst getOrient] ne $orientation} {
    fail "$name has orientation [$inst getOrient], target $orientation"
  } elseif {$side ne $row} {
    fail "$name lies in the $side row, target $row"
  } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  } else {
    pass "$name $row [$inst getOrient]"
  }
}
if {$macro_halo < $target_halo} {
  fail "the flow's halo is $macro_halo um, target $target_halo"
}

# keep-outs
set halo [expr {round($target_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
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

# pin sides
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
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
  if {$target eq ""} {
    fail "port $name has no edge in the plan"
    incr misplaced
  } elseif {$edge ne $target} {
    fail "port $name is on the $edge edge, target $target"
    incr misplaced
  }
}
if {!$misplaced} {
  pass "$checked ports on their edges"
}

# scan chains from each scan_in to its scan_out
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm $scan_data_pin] ne "NULL"} {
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
