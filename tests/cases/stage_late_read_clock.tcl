# the profile read registers are clocked 1.5 ns late, which the read stage gains and E2 loses
set_clock_latency 1.5 [get_pins u_energy.prof_rdata_q*/CLK]
