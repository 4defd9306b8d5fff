source flow/settings.tcl
source flow/clock_arrival.tcl
source eco/settings.tcl
source eco/common.tcl

read_db $eco_dir/1_change.odb
source flow/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_file
lef_cut_resistances
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/1_change_$corner.spef
}
set block [ord::get_db_block]
file mkdir $eco_dir/reports
set summary [open $eco_dir/reports/repair.rpt w]

# setup, hold and the electrical limits on the change's extracted wires
set setup [worst_slack -max]
set hold [worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
note [format "before repair: setup %+.3f ns, hold %+.3f ns, %d slew, capacitance or fanout violations" $setup $hold \
  $electrical]
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $electrical == 0} {
  note [format "repair: nothing to repair, margins %.3f ns setup and %.3f ns hold" $eco_setup_margin \
    $eco_hold_margin]
  write_views final
  close $summary
  exit
}

# buffers alone: no logic rebuilt, no cell moved or resized, and the clock tree left as it is
remove_fillers
hold_cells
record_pins
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
set_opt_config -keep_logic 1 -copy_registers off
global_route -start_incremental
if {$electrical} {
  repair_design
}
if {$setup < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence buffer -skip_last_gasp
}
if {$hold < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves -skip_last_gasp -skip_size_down
}
legalize
global_route -end_incremental
route_changes repair

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    incr added
  }
  $inst setDoNotTouch 0
}
finish_layout
note "repair: $added cells added"
write_views final
close $summary
