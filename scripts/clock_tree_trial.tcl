source flow/settings.tcl
source flow/clock_arrival.tcl

# the clock tree stage's tree alone, with extra options, on a placed database: where the root buffer and the first
# branches stand, and the flops' arrival at the slow corner with placement estimates
read_db $flow_dir/3_place.odb
source flow/read_corners.tcl
read_sdc constraints/func.sdc
source $rc_file
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement
set options $::env(TRIAL_OPTIONS)
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr root_only {*}$options
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc centre_um {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set label "[file tail $flow_dir] [expr {$options eq {} ? {as built} : $options}]:"
set port [$block findBTerm clk_core]
lassign [centre_um [lindex [[lindex [$port getBPins] 0] getBoxes] 0]] pin_x pin_y
set die [$block getDieArea]
puts [format "trial: %s pin (%.0f, %.0f), die centre (%.0f, %.0f)" $label $pin_x $pin_y \
  [expr {[$die xMax] / 2.0 / $dbu}] [expr {[$die yMax] / 2.0 / $dbu}]]

# down the tree from the pin to the first cell that drives more than one
set net [$port getNet]
for {set level 0} {$level < 4} {incr level} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  lassign [centre_um [$inst getBBox]] x y
  puts [format "trial: %s %s %s at (%.0f, %.0f), %.0f um from the pin" $label [$inst getName] \
    [[$inst getMaster] getName] $x $y [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
}
foreach iterm $loads {
  set inst [$iterm getInst]
  lassign [centre_um [$inst getBBox]] x y
  puts [format "trial: %s branch %s at (%.0f, %.0f)" $label [$inst getName] $x $y]
}

lassign [flop_mean_arrival slow] mean times
puts [format "trial: %s %d flops, slow arrival %.3f to %.3f ns, mean %.3f ns" $label [llength $times] \
  [lindex $times 0] [lindex $times end] $mean]
