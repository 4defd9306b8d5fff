source flow/settings.tcl
source flow/clock_arrival.tcl

read_db $flow_dir/3_place.odb
source flow/read_corners.tcl
read_sdc constraints/func.sdc
source $rc_file
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# clock tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr root_only
file mkdir $flow_dir/reports
report_cts -out_file $flow_dir/reports/cts_tree.rpt

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# sram clock lead
# a buffer goes in front of an SRAM clock pin while the SRAM leads the flops' mean by more than 0.45 ns, which
# keeps the routed lead under the 0.5 ns that the read path may take
set sram_lead_limit 0.45
set sram_lead_buffer sg13g2_buf_2
set sram_lead_buffers 6
set mean [lindex [flop_mean_arrival slow] 0]
foreach pin [sram_clock_pins] {
  set delays 0
  while {$mean - [clock_arrival $pin slow] > $sram_lead_limit} {
    if {[incr delays] > $sram_lead_buffers} {
      error "cts: [get_full_name $pin] still leads the flops by more than $sram_lead_limit ns"
    }
    insert_buffer -buffer_cell $sram_lead_buffer -load_pins $pin -buffer_name sram_clock_delay \
      -net_name sram_clock_delay_net
    estimate_parasitics -placement
  }
  puts [format "cts: %s leads the flops by %.3f ns after %d buffers" [get_full_name $pin] \
    [expr {$mean - [clock_arrival $pin slow]}] $delays]
}

# repair at both corners
# scan_en is left free here, so that the scan paths get the hold repair that the shift mode needs. Its own
# paths from the port are never timed at sign-off, where both modes hold it constant.
set cts_setup_margin 0.1
set cts_hold_margin 0.1
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -hold -from [get_ports $scan_enable_port]
# the SRAM inputs read about 0.05 ns less hold slack extracted than here, so their clock pins get that much
# more hold uncertainty in the flow alone
set sram_hold_uncertainty 0.1
set_clock_uncertainty -hold $sram_hold_uncertainty [sram_clock_pins]
report_worst_slack -max -digits 3 > $flow_dir/reports/cts_before_repair.rpt
report_tns -digits 3 >> $flow_dir/reports/cts_before_repair.rpt
report_worst_slack -min -digits 3 >> $flow_dir/reports/cts_before_repair.rpt
report_tns -min -digits 3 >> $flow_dir/reports/cts_before_repair.rpt
repair_timing -setup -setup_margin $cts_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement
global_connect

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  > $flow_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  > $flow_dir/reports/cts_hold.rpt
set summary $flow_dir/reports/cts_summary.rpt
report_worst_slack -max -digits 3 > $summary
report_tns -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
report_clock_skew -digits 3 >> $summary
report_clock_latency -digits 3 >> $summary
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_insertion $flow_dir/reports/cts_insertion.rpt
set insertion_limit 2.7
set latest [lindex [lindex [flop_mean_arrival slow] 1] end]
if {$latest > $insertion_limit} {
  error "cts: insertion delay $latest ns at the slow corner is over $insertion_limit ns"
}

write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
