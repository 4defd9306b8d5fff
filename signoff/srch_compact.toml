include = "signoff/srch_compact.limits.toml"
name = "srch_compact"
design = "build/eco/design.json"
# the rtl check's proof once ran out of time while five sign-off runs shared the machine, so every tool gets
# twice its time-out
patience = 2

[files]
synth = "build/eco/synth/srch.v"
def = "build/compact/eco/final.def"
gds = "build/compact/eco/final.gds"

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

# the workload's power, all of it and the clock's share, recorded beside release 1.1's 36.68 mW and 7.63 mW
[[goal]]
figure = "power_mw"

[[goal]]
figure = "clock_power_mw"
