kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# functional ports
[[timing.port]]
name = "s_fe_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_dsp_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift: a fifth of the 50 ns period each side for the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained workload, cycles per cell
[[goal]]
figure = "bench_cell_cycles"
max = 1200

# compact outline: core 1.5:1 at 64% starting utilization, about 1,688 x 1,135 um of die
[[goal]]
figure = "die_area_um2"
max = 1950000

# power recovery: workload power at the typical corner at least 10% below release 2.0's 36.40 mW
[[goal]]
figure = "power_mw"
max = 32.76

# the workload on which the power goal is measured
[power]
workload = "test=workload"
