source flow/settings.tcl
source flow/clock_arrival.tcl
set route_threads 8
# decap cells break Metal1 spacing on this kit, so the rows get plain fill alone
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

read_db $flow_dir/4_cts.odb
source flow/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_file
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# scan paths and SRAM hold as at the tree
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -hold -from [get_ports $scan_enable_port]
set sram_hold_uncertainty 0.1
set_clock_uncertainty -hold $sram_hold_uncertainty [sram_clock_pins]

file mkdir $flow_dir/reports

# global route
# Metal2 and Metal3 give up most capacity, because crowding them slows detailed routing most
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# the router writes the congestion report only where gcell edges overflow, so its presence stops the stage
set congestion $flow_dir/reports/route_congestion.rpt
file delete $congestion
global_route -verbose -congestion_report_file $congestion
if {[file exists $congestion]} {
  error "route: global route overflows, see $congestion"
}

# judge timing on the global routes
estimate_parasitics -global_routing
set summary $flow_dir/reports/route_global.rpt
report_worst_slack -max -digits 3 > $summary
report_tns -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3 >> $summary

# repair on the global routes
set route_setup_margin 0.05
set route_hold_margin 0.1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
if {[file exists $congestion]} {
  error "route: global route overflows after repair, see $congestion"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $summary
report_tns -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  > $flow_dir/reports/route_global_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  > $flow_dir/reports/route_global_hold.rpt

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $flow_dir/reports/route_global_antenna.rpt
check_placement

# detailed route
set_thread_count $route_threads
detailed_route -output_drc $flow_dir/reports/route_drc.rpt
check_antennas -report_file $flow_dir/reports/route_antenna.rpt

# fill and supplies
filler_placement $fill_cells
check_placement
global_connect

write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def
