source flow/settings.tcl
source flow/clock_arrival.tcl

read_db $flow_dir/5_route.odb
source flow/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_file

# views
# the database and the DEF are written ahead of extraction, which drops the router's patches
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/final.v
write_sdc $flow_dir/final.sdc

# extracted timing at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
file mkdir $flow_dir/reports
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  > $flow_dir/reports/final_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  > $flow_dir/reports/final_hold.rpt
set summary $flow_dir/reports/final_summary.rpt
report_worst_slack -max -digits 3 > $summary
report_tns -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
report_clock_skew -digits 3 >> $summary
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_insertion $flow_dir/reports/final_insertion.rpt
