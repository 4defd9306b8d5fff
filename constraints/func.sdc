# clk_core
create_clock -name clk_core -period 8.138 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# mission mode
# scan_en is low outside the tester, which opens the functional data path of every scan flop and the clock gates' own enables
set_case_analysis 0 [get_ports scan_en]
# scan_mode is low outside the tester, so the reset comes from the synchronizer and the SRAM enables are free
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# front-end stream
set fe_inputs [get_ports {s_fe_tdata[*] s_fe_tvalid s_fe_tlast}]
set_input_delay {*}$outside -max 3.0 $fe_inputs
set_input_delay {*}$outside -min 0.0 $fe_inputs
set_output_delay {*}$outside -max 4.1 [get_ports s_fe_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_fe_tready]

# dsp stream
set_input_delay {*}$outside -max 4.1 [get_ports m_dsp_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_dsp_tready]
set dsp_outputs [get_ports {m_dsp_tdata[*] m_dsp_tvalid m_dsp_tlast}]
set_output_delay {*}$outside -max 4.1 $dsp_outputs
set_output_delay {*}$outside -min 0.0 $dsp_outputs

# test ports
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 3.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.1 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# reset
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
# rst_n is asynchronous and only the first flop of u_reset_sync samples it, for assertion and release alike, so
# its arrival is bounded to one period instead of a setup check against the clock tree, and it has no hold
# requirement
set_max_delay 8.138 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
