include = "signoff/srch_lp.limits.toml"
name = "srch_lp-fix"
design = "build/lp/fix/design.json"
# the rtl check's proof once ran out of time while five sign-off runs shared the machine, so every tool gets
# twice its time-out
patience = 2

[files]
synth = "build/lp/fix/synth/srch.v"
def = "build/lp/fix/final.def"
gds = "build/lp/fix/final.gds"

[frozen]
start = "build/lp/eco/final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]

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

# the change's own goals: no cell of the power recovery layout moved, resized or removed; the cells added, the nets
# routed again and the clock's share of the workload power are recorded without a bound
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
figure = "clock_power_mw"

# the two faults that the change mends, each put back into the changed RTL, must fail the bench
[[fault]]
patch = "tests/cases/fix_ecio_constant.patch"
fails = "bench:run/test=ecio_reset"

[[fault]]
patch = "tests/cases/fix_port_enable.patch"
fails = "bench:run/test=resync"
