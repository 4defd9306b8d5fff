source flow/settings.tcl
source flow/location.tcl
source flow/broadcast.tcl

read_db $flow_dir/2_pdn.odb
source flow/read_kit.tcl
read_sdc constraints/func.sdc
source $rc_file
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density -random_seed $place_seed
write_db $flow_dir/3_global.odb
write_def $flow_dir/3_global.def

# registers that broadcast into the correlator array
source flow/clone.tcl

# scan
source flow/scan_stitch.tcl
source flow/scan_enable_tree.tcl

# repair
buffer_ports
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
estimate_parasitics -placement
repair_design
if {[info exists spare_kinds]} {
  source flow/spares.tcl
}

detailed_placement
check_placement
if {[info exists spare_kinds]} {
  spare_reach_check
}

# supplies of the cells added since the grid
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "place: [llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
}

# macros inside the core, on the grid, apart
set core [$block getCoreArea]
set grid_dbu [expr {round($manufacturing_grid * [$block getDbUnitsPerMicron])}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro $name lies outside the core"
  }
  if {[$box xMin] % $grid_dbu || [$box yMin] % $grid_dbu} {
    error "place: macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "place: macros $name and $other overlap"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# a case may change the layout here, to show the checks below refusing it
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# timing at the slow corner
estimate_parasitics -placement
file mkdir $flow_dir/reports
check_setup -verbose > $flow_dir/reports/place_check_setup.rpt
# spare flops have their clock tied off by design, so a warning that lists only their pins stands apart
set channel [open $flow_dir/reports/place_check_setup.rpt]
set findings {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\S} $line]} {
    lappend findings [list $line {} 0]
  } elseif {[regexp {^\s+(\S+)} $line -> pin] && [llength $findings]} {
    lassign [lindex $findings end] head pins spares
    lappend pins $pin
    if {[string match spare_* $pin]} {
      incr spares
    }
    lset findings end [list $head $pins $spares]
  }
}
close $channel
foreach finding $findings {
  lassign $finding head pins spares
  if {[llength $pins] && $spares == [llength $pins]} {
    puts "place: $spares spare pins stand apart: $head"
  } else {
    error "place: check_setup found unconstrained or unclocked points, see place_check_setup.rpt"
  }
}
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  > $flow_dir/reports/place_setup.rpt
report_checks -path_delay min -group_path_count $report_paths > $flow_dir/reports/place_hold.rpt
set summary $flow_dir/reports/place_summary.rpt
report_worst_slack -max > $summary
report_wns >> $summary
report_tns >> $summary
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout >> $summary

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v
