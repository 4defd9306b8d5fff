set route_threads 8
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set antenna_rounds 3

proc note {text} {
  puts $::summary $text
  flush $::summary
  puts "eco: $text"
}

# cut resistances of the technology LEF, as sign-off takes them
# the platform's layer settings carry a tenth of them, which flatters every path through a via
proc lef_cut_resistances {} {
  global tech_lef
  set channel [open $tech_lef]
  set layer {}
  set cut 0
  set resistances [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER (\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $layer} {
      set layer {}
      set cut 0
    }
  }
  close $channel
  if {[dict size $resistances] == 0} {
    error "eco: no cut resistance in $tech_lef"
  }
  dict for {layer ohms} $resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

# every cell that stands when a stage starts keeps its place and size, and the legalizer places only new cells
proc hold_cells {} {
  global block start_status
  set start_status [dict create]
  foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] \
      [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_cells {} {
  global block start_status
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
      $inst setPlacementStatus [lindex [dict get $start_status $name] 0]
    }
  }
}

proc legalize {} {
  global block start_status
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
      lassign [dict get $start_status $name] status x y master
      if {[$inst getLocation] ne [list $x $y] || [[$inst getMaster] getName] ne $master} {
        incr moved
      }
    }
  }
  if {$moved} {
    error "eco: legalization moved or resized $moved cells of the layout it started from"
  }
  check_placement
}

# the pins of every net, to find the nets whose wires must go before detailed routing
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort $pins
}

proc record_pins {} {
  global block routed_pins rerouted
  set routed_pins [dict create]
  set rerouted [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set routed_pins [$net getName] [net_pins $net]
    }
  }
}

# wires of every net whose pins changed since it was routed go, and the router draws them again
proc clear_changed_wires {} {
  global block routed_pins rerouted
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ![dict exists $routed_pins $name]} {
      continue
    }
    set pins [net_pins $net]
    if {[dict get $routed_pins $name] ne $pins} {
      dict set rerouted $name 1
      dict set routed_pins $name $pins
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# detailed routing of the changed nets, with antenna repair until the rules hold
proc route_changes {report_name} {
  global eco_dir route_threads antenna_rounds rerouted
  repair_antennas sg13g2_antennanp -ratio_margin 10
  legalize
  clear_changed_wires
  note "routing: [dict size $rerouted] nets that stood before changed their pins and are routed again"
  set_thread_count $route_threads
  detailed_route -output_drc $eco_dir/reports/${report_name}_drc.rpt
  for {set round 1} {1} {incr round} {
    set violations [check_antennas -report_file $eco_dir/reports/${report_name}_antenna.rpt]
    if {$violations == 0} {
      break
    }
    if {$round > $antenna_rounds} {
      error "eco: $violations antenna violations after $antenna_rounds rounds"
    }
    repair_antennas sg13g2_antennanp -ratio_margin 10
    legalize
    clear_changed_wires
    detailed_route -output_drc $eco_dir/reports/${report_name}_drc.rpt
  }
}

# fill, supplies and the cells' status as they were
proc finish_layout {} {
  global fill_cells
  filler_placement $fill_cells
  release_cells
  check_placement
  global_connect
}

proc write_views {name} {
  global eco_dir fill_cells
  write_db $eco_dir/$name.odb
  write_def $eco_dir/$name.def
  write_verilog -remove_cells $fill_cells $eco_dir/$name.v
  write_sdc $eco_dir/$name.sdc
}
