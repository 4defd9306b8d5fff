source flow/settings.tcl
source flow/clock_arrival.tcl
source eco/settings.tcl

read_db $eco_dir/final.odb
source flow/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# cut resistances of the technology LEF, as sign-off takes them
set channel [open $tech_lef]
set layer {}
set cut 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*LAYER (\S+)\s*$} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $channel

# sign-off's extraction: nominal rules, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/final.spef
set channel [open $eco_dir/final.spef]
set text [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  set scaled $text
  if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled]} {
    error "eco report: no *C_UNIT 1 PF in $eco_dir/final.spef"
  }
  set channel [open $eco_dir/final_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  read_spef -corner $corner $eco_dir/final_$corner.spef
}

file mkdir $eco_dir/reports
set summary $eco_dir/reports/eco_final.rpt
set channel [open $summary w]
puts $channel "extracted with sign-off's rules and corner scales, func mode"
close $channel
foreach corner {slow fast} {
  set channel [open $summary a]
  puts $channel "\n$corner"
  close $channel
  report_checks -path_delay max -corner $corner -format slack_only -digits 3 >> $summary
  report_checks -path_delay min -corner $corner -format slack_only -digits 3 >> $summary
}
report_tns -max -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  > $eco_dir/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  > $eco_dir/reports/eco_hold.rpt
report_insertion $eco_dir/reports/eco_insertion.rpt

# the gated flops against the other flops
set channel [open $summary a]
puts $channel ""
foreach {gate_name register} $eco_gates {
  set gate [$block findInst $gate_name]
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_full_name [get_property $pin instance]]
    set group [lindex [split [string map {\\ ""} $inst] "\$"] 0]
    regsub -all {\[[0-9]+\]} $group "" group
    if {$group eq $register} {
      lappend times [clock_arrival $pin slow]
    }
  }
  set mean [lindex [flop_mean_arrival slow] 0]
  puts $channel [format "%s: %d flops at %.3f to %.3f ns, all flops' mean %.3f ns, slow corner" $gate_name \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}
close $channel
puts [exec cat $summary]
