include = "signoff/srch.limits.toml"
name = "srch-eco"
design = "build/eco/design.json"
# the rtl check's proof once ran out of time while five sign-off runs shared the machine, so every tool gets
# twice its time-out
patience = 2

[files]
synth = "build/eco/synth/srch.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/srch_sram_macros.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/srch_sram_macros.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement, after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous pin, sampled for assertion and release by the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer so that the tester drives the reset directly"

[decks]
# over 10,000 cells a release leaves the extra rules out, and they take most of the run
extra_rules = false

[power]
workload = "test=workload"

# the change's own goals: no cell of release 1.0 moved, resized or removed, and the workload's power, all of it and
# the clock's share, below release 1.0's (37.17 mW and 7.76 mW); the cells added and the nets routed again are
# recorded without a bound
[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "power_mw"
max = 37.17

[[goal]]
figure = "clock_power_mw"
max = 7.76
