include = "signoff/srch_lp.limits.toml"
name = "srch_lp"
design = "build/lp/design.json"
# the rtl check's proof once ran out of time while five sign-off runs shared the machine, so every tool gets
# twice its time-out
patience = 2

[files]
synth = "build/lp/synth/srch.v"
def = "build/lp/eco/final.def"
gds = "build/lp/eco/final.gds"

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

# the clock's share of the workload power, recorded beside release 2.0's 7.32 mW
[[goal]]
figure = "clock_power_mw"
