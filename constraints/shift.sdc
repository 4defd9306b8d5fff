# clk_core
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# scan shift
# scan_en is high while the tester shifts, which selects the scan data input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# scan_mode is high for the whole test, so rst_n drives the flops' resets directly and the SRAM enables are held off
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# every port against the tester
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 10.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# reset
# rst_n stays asynchronous in test mode, where it reaches every flop's reset through the bypass, so its arrival
# is bounded to one shift period and it has no hold requirement
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
