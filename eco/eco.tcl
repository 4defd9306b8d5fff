source flow/settings.tcl
source flow/clock_arrival.tcl
source flow/location.tcl
source flow/broadcast.tcl
source eco/settings.tcl
source eco/common.tcl
source $eco_dir/cones.tcl

read_db $flow_dir/final.odb
source flow/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_file
lef_cut_resistances
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $eco_dir/reports
set summary [open $eco_dir/reports/change.rpt w]

# start state
remove_fillers
hold_cells
record_pins

if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# the router follows every edit from here on
global_route -start_incremental

proc sta_pin {iterm} {
  sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc register_group {inst} {
  set group [lindex [split [string map {\\ ""} [$inst getName]] "\$"] 0]
  regsub -all {\[[0-9]+\]} $group "" group
  return $group
}

proc distance {x1 y1 x2 y2} {
  expr {hypot($x1 - $x2, $y1 - $y2) / $::dbu}
}

proc new_inst {master name x y} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "eco: could not create $name"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: could not create net $name"
  }
  return $net
}

# the net that a register's output or an input port gives the copied enable logic, past a port's buffer
proc leaf_net {leaf} {
  global block registers_by_name
  lassign $leaf id kind name pin
  if {$kind eq "register"} {
    if {![dict exists $registers_by_name $name]} {
      error "eco: register $name of the enable logic is not in the layout"
    }
    set net [[[dict get $registers_by_name $name] findITerm $pin] getNet]
  } else {
    set net [[$block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]] && ![is_inverter [[lindex $loads 0] getInst]]} {
      set net [lindex [output_nets [[lindex $loads 0] getInst]] 0]
    }
  }
  if {$net eq "NULL"} {
    error "eco: $name has no net"
  }
  return $net
}

proc input_loads {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [clock_arrival [sta_pin $iterm] slow]}]
  }
  expr {$total / [llength $iterms]}
}

# the source of a net through buffers and inverters: port, gate or other cell
proc net_source_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list undriven [$net getName]]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list cell [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# registers by name without synthesis suffix, and the flops that each new gate takes
set registers_by_name [dict create]
set moved [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  regsub {\$.*} [$inst getName] "" name
  dict set registers_by_name $name $inst
  foreach {gate_name register} $eco_gates {
    if {[register_group $inst] eq $register} {
      dict lappend moved $gate_name $inst
    }
  }
}
foreach {gate_name register} $eco_gates {
  if {![dict exists $moved $gate_name]} {
    error "eco: no flop of $register in the layout"
  }
  foreach inst [dict get $moved $gate_name] {
    lassign [net_source_port [[$inst findITerm $clock_pin] getNet]] kind
    if {$kind ne "port"} {
      error "eco: [$inst getName] is already behind a clock gate"
    }
  }
}

# target arrival: the mean of every other flop, on placement parasitics
estimate_parasitics -placement
set moved_names [concat {*}[lmap {gate insts} $moved {lmap inst $insts {$inst getName}}]]
set other_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [$inst getName] in $moved_names} {
    continue
  }
  lappend other_pins $iterm
}
set target [mean_arrival $other_pins]
note [format "target: mean clock arrival of %d other flops %.3f ns at the slow corner, placement parasitics" \
  [llength $other_pins] $target]

# the clock tree's nets that the port drives through buffers alone, with their arrival and driver
set tree_nets {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  lassign [net_source_port $net] kind
  if {$kind ne "port"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} {
    continue
  }
  lappend tree_nets [list $net [clock_arrival [sta_pin [lindex $loads 0]] slow] {*}[centre [$driver getInst]]]
}
note "[llength $tree_nets] nets in the clock tree above the gates"

# clock gates
set added [dict create]
foreach {gate_name register} $eco_gates {
  set prefix [string range $gate_name 0 end-[string length .u_icg]]
  set flops [dict get $moved $gate_name]
  set cone [dict get $eco_cones $gate_name]

  # leaf buffers whose every sink moves stay and take the gated clock, and the other moved flops join them
  set leaf_sinks [dict create]
  foreach inst $flops {
    dict lappend leaf_sinks [[$inst findITerm $clock_pin] getNet] [$inst findITerm $clock_pin]
  }
  set leaves {}
  set strays {}
  dict for {net sinks} $leaf_sinks {
    if {[input_loads $net] == [llength $sinks]} {
      lappend leaves [[driver_of $net] getInst]
    } else {
      lappend strays {*}$sinks
    }
  }
  set placed_strays {}
  foreach iterm $strays {
    lassign [iterm_location $iterm] x y
    set best {}
    foreach leaf $leaves {
      set net [lindex [output_nets $leaf] 0]
      if {[input_loads $net] >= $clock_fanout} {
        continue
      }
      set gap [distance $x $y {*}[centre $leaf]]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $net $gap]
      }
    }
    if {$best ne "" && [lindex $best 1] < $tap_radius} {
      $iterm disconnect
      $iterm connect [lindex $best 0]
    } else {
      lappend placed_strays [list $iterm {*}[iterm_location $iterm]]
    }
  }
  set index 0
  foreach group [expr {[llength $placed_strays] ? [split_by_location $placed_strays $clock_fanout] : {}}] {
    incr index
    set buffer [new_inst $clock_leaf_buffer $prefix.eco_clock_leaf$index {*}[group_centre $group]]
    set net [new_net $prefix.eco_clock_leaf${index}_net]
    [$buffer findITerm X] connect $net
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    lappend leaves $buffer
    dict lappend added clock_buffer $buffer
  }
  if {[llength $leaves] > $clock_fanout} {
    error "eco: $gate_name needs [llength $leaves] leaf buffers, more than $clock_fanout"
  }

  # gate, its enable and its test enable
  lassign [group_centre [lmap leaf $leaves {list $leaf {*}[centre $leaf]}]] gate_x gate_y
  set gate [new_inst $clock_gate_cell $gate_name $gate_x $gate_y]
  dict lappend added clock_gate $gate
  set gated_net [new_net $prefix.eco_gated_clock]
  [$gate findITerm GCLK] connect $gated_net
  set leaf_root [new_net $prefix.eco_leaf_clock]
  foreach leaf $leaves {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $leaf_root
  }

  set cone_nets [dict create]
  foreach leaf [dict get $cone leaves] {
    dict set cone_nets [lindex $leaf 0] [leaf_net $leaf]
  }
  set index 0
  foreach cell [dict get $cone cells] {
    lassign $cell master pins
    foreach {pin id} $pins {
      if {![dict exists $cone_nets $id]} {
        dict set cone_nets $id [new_net $prefix.eco_enable_net[dict size $cone_nets]]
      }
    }
  }
  foreach cell [dict get $cone cells] {
    lassign $cell master pins
    incr index
    set inst [new_inst $master $prefix.eco_enable$index $gate_x $gate_y]
    foreach {pin id} $pins {
      [$inst findITerm $pin] connect [dict get $cone_nets $id]
    }
    dict lappend added enable_logic $inst
  }
  [$gate findITerm GATE] connect [dict get $cone_nets n0]

  set best {}
  foreach net [$block getNets] {
    if {![string match ${scan_enable_port}_tree* [$net getName]] || [input_loads $net] >= $scan_enable_fanout} {
      continue
    }
    set gap [distance $gate_x $gate_y {*}[centre [[driver_of $net] getInst]]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  if {$best eq ""} {
    error "eco: no scan enable net has room for $gate_name"
  }
  [$gate findITerm $scan_enable_pin] connect [lindex $best 0]

  # tap: the tree net, and a buffer under the gate or none, that lands the flops nearest the target
  set gate_buffer [new_inst $clock_gate_buffer $prefix.eco_clock_gate_buffer $gate_x $gate_y]
  set sinks [lmap inst $flops {$inst findITerm $clock_pin}]
  set candidates {}
  foreach entry $tree_nets {
    lassign $entry net arrival x y
    if {[input_loads $net] < $clock_fanout && [distance $gate_x $gate_y $x $y] < $tap_radius
      && [lindex [net_source_port $net] 0] eq "port"} {
      lappend candidates [list $net $arrival]
    }
  }
  if {![llength $candidates]} {
    error "eco: no tree net with room within $tap_radius um of $gate_name"
  }
  set trials {}
  foreach buffered {0 1} {
    if {$buffered} {
      [$gate_buffer findITerm A] connect $gated_net
      [$gate_buffer findITerm X] connect $leaf_root
    } else {
      [$gate_buffer findITerm A] disconnect
      [$gate_buffer findITerm X] disconnect
      foreach iterm [$leaf_root getITerms] {
        $iterm disconnect
        $iterm connect $gated_net
      }
    }
    # the delay through the gate is measured once from the median candidate, then the nearest three are tried
    set sorted [lsort -real -index 1 $candidates]
    set probe [lindex $sorted [expr {[llength $sorted] / 2}]]
    [$gate findITerm $clock_pin] connect [lindex $probe 0]
    estimate_parasitics -placement
    set delay [expr {[mean_arrival $sinks] - [lindex $probe 1]}]
    [$gate findITerm $clock_pin] disconnect
    set ranked [lsort -real -index 2 [lmap entry $candidates {
      list {*}$entry [expr {abs([lindex $entry 1] + $delay - $target)}]
    }]]
    foreach entry [lrange $ranked 0 2] {
      [$gate findITerm $clock_pin] connect [lindex $entry 0]
      estimate_parasitics -placement
      set mean [mean_arrival $sinks]
      [$gate findITerm $clock_pin] disconnect
      lappend trials [list [lindex $entry 0] $buffered $mean [expr {abs($mean - $target)}]]
    }
    if {!$buffered} {
      foreach iterm [$gated_net getITerms] {
        if {[$iterm getInst] ne $gate} {
          $iterm disconnect
          $iterm connect $leaf_root
        }
      }
    }
  }
  lassign [lindex [lsort -real -index 3 $trials] 0] tap buffered mean miss
  if {$miss > $arrival_tolerance} {
    error [format "eco: %s lands its flops %.3f ns from the target at best" $gate_name $miss]
  }
  if {$buffered} {
    dict lappend added clock_buffer $gate_buffer
  } else {
    odb::dbInst_destroy $gate_buffer
    foreach iterm [$leaf_root getITerms] {
      $iterm disconnect
      $iterm connect $gated_net
    }
    odb::dbNet_destroy $leaf_root
  }
  [$gate findITerm $clock_pin] connect $tap
  note [format "%s: %d flops of %s on %d leaf buffers, clock from %s (%d loads)%s, flops at %.3f ns, target %.3f" \
    $gate_name [llength $flops] $register [llength $leaves] [$tap getName] [input_loads $tap] \
    [expr {$buffered ? " through $clock_gate_buffer" : ""}] $mean $target]
  note "$gate_name: enable of [llength [dict get $cone cells]] cells, test enable from [[lindex $best 0] getName]"
}

# spare cells
# clusters on a grid over the logic band, with one in the south pin gap; every input is tied low, so that the
# flop is held in reset with its clock off the tree, and every output is open
set core [$block getCoreArea]
set core_width [expr {double([$core xMax] - [$core xMin])}]
lassign $spare_band band_low band_high
set centres {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + $core_width * ($column + 0.5) / $spare_columns}]
    set y [expr {($band_low + ($band_high - $band_low) * ($row + 0.5) / $spare_rows) * $dbu}]
    lappend centres [list r${row}c$column $x $y]
  }
}
set index 0
foreach point $spare_extra {
  lappend centres [list x$index [expr {[lindex $point 0] * $dbu}] [expr {[lindex $point 1] * $dbu}]]
  incr index
}
set spares {}
foreach centre $centres {
  lassign $centre cluster x y
  set inputs {}
  foreach {kind master} $spare_kinds {
    set inst [new_inst $master spare_${cluster}_$kind $x $y]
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
    set tie [new_inst $spare_tie spare_${cluster}_tielo$index $x $y]
    set net [new_net spare_${cluster}_tielo${index}_net]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs 0 $spare_tie_fanout-1] {
      $iterm connect $net
    }
    set inputs [lrange $inputs $spare_tie_fanout end]
    lappend spares $tie
  }
}
dict set added spare $spares
note "spares: [llength $spares] cells in [llength $centres] clusters of [expr {[llength $spare_kinds] / 2}] kinds and their ties"

# legal places for the new cells alone
legalize

# reach of the spare clusters
set cluster_places [dict create]
foreach inst $spares {
  regexp {^spare_([^_]+)_} [$inst getName] -> cluster
  dict lappend cluster_places $cluster [centre $inst]
}
set cluster_centres [lmap {cluster places} $cluster_places {
  set count [llength $places]
  list [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / $count}]
}]
set reach 0
set farthest ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set nearest [tcl::mathfunc::min {*}[lmap place $cluster_centres {distance $x $y {*}$place}]]
  if {$nearest > $reach} {
    set reach $nearest
    set farthest [$inst getName]
  }
}
note [format "spares: every cell lies within %.0f um of a cluster (farthest %s), limit %d um" $reach $farthest \
  $spare_reach]
if {$reach > $spare_reach} {
  error "eco: a cell lies farther than $spare_reach um from a spare cluster"
}

global_route -end_incremental
route_changes change

# new cells of the antenna repair
set known [dict create]
foreach inst [concat {*}[dict values $added]] {
  dict set known [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name] && ![dict exists $known $name]} {
    dict lappend added antenna $inst
  }
}

finish_layout
set counts {}
dict for {kind insts} $added {
  lappend counts "$kind [llength $insts]"
}
note "cells added: [join $counts {, }]"
write_views 1_change
close $summary
