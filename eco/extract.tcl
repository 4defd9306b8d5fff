source flow/settings.tcl
source flow/clock_arrival.tcl
source eco/settings.tcl
source eco/common.tcl
set stage $::env(ECO_STAGE)

read_db $eco_dir/$stage.odb
source flow/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]
lef_cut_resistances

# sign-off's extraction: nominal rules, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/$stage.spef
set channel [open $eco_dir/$stage.spef]
set text [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  set scaled $text
  if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled]} {
    error "eco extract: no *C_UNIT 1 PF in $eco_dir/$stage.spef"
  }
  set channel [open $eco_dir/${stage}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  read_spef -corner $corner $eco_dir/${stage}_$corner.spef
}

# timing of the func mode at both corners
file mkdir $eco_dir/reports
set summary [open $eco_dir/reports/${stage}_timing.rpt w]
puts $summary "$stage, extracted with sign-off's rules and corner scales, func mode"
foreach corner {slow fast} {
  puts $summary [format "%s: setup %+.3f ns, hold %+.3f ns" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
puts $summary [format "violations: %d slew, %d capacitance, %d fanout" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  > $eco_dir/reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  > $eco_dir/reports/${stage}_hold.rpt
report_insertion $eco_dir/reports/${stage}_insertion.rpt

# the gated flops against every flop's mean
set mean [lindex [flop_mean_arrival slow] 0]
foreach {gate_name register} $eco_gates {
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set group [lindex [split [string map {\\ ""} [get_full_name [get_property $pin instance]]] "\$"] 0]
    regsub -all {\[[0-9]+\]} $group "" group
    if {$group eq $register} {
      lappend times [clock_arrival $pin slow]
    }
  }
  puts $summary [format "%s: %d flops at %.3f to %.3f ns, every flop's mean %.3f ns, slow corner" $gate_name \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}
close $summary
puts [exec cat $eco_dir/reports/${stage}_timing.rpt]
