source flow/settings.tcl
source flow/broadcast.tcl
source flow/clock_arrival.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
source flow/read_corners.tcl
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# parasitics
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  source $rc_file
  estimate_parasitics -placement
}

# the procedures as the clock tree and final stages call them
lassign [flop_mean_arrival slow] mean times spares
puts [format "clock_arrival: %d flops, mean %.3f ns at the slow corner, %d spare flops left out" [llength $times] \
  $mean $spares]
set report $::env(INSERTION_REPORT)
report_insertion $report
set channel [open $report]
puts -nonewline [read $channel]
close $channel
