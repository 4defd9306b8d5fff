RTL revision for the second design review
=========================================

A second review of the plan reported four cases (findings 16 to 19 of the design
review). Each was first written as a directed bench case from the changed interface
and run on the RTL as it stood (commit 7664271), then the RTL was changed where the case
failed, and the block was rebuilt inside the frozen outline.

Cases on the RTL as it stood
----------------------------

The bench was built twice: as committed, where every run fails at the first reset
because the old RTL leaves reset at edge r + 2 (``edge 10: s_fe_tready is 1, model 0``),
and as a scratch copy that kept the old reset timing, so that each case shows on its
own. The lines below are from the scratch copy.

=============================== ===================================================================
Case                            Result on the RTL as it stood
=============================== ===================================================================
slot cut at sample 5,000, then  passed: the parser already discarded only after a failing word
a new cell list or a slot       without TLAST
null packets between packets    failed, ``record 1 of the wake: dut ... error 1 ..., model ... error 0``
cell list right behind the      passed: the discard after reset ends at the null packet's TLAST
null packet after a reset
cut capture against settled     failed, ``dut code 77 ecio -17 offset 7 slot 3 ..., model code 77
profiles                        ecio -21 offset 7 slot 3 ...``
window moved with restart       failed, the restarted slot 6 reported the stale offset 20
``rst_n`` falling 0.3 ns        failed, ``s_fe_tready or an m_dsp output changed at 180179.089 ns,
before an edge                  away from a rising edge``
=============================== ===================================================================

Changes
-------

- The parser decodes type 0 as a null packet, and a timing entry with the restart bit
  marks its slot fresh.
- A capture mismatch holds off the profile SRAM writes (``e1_store_q``) and the
  clearing of fresh flags for the wake; records are still sent, with the error flag.
- ``srch_reset_sync`` samples ``rst_n`` for assertion too. Its second stage closes
  ``s_fe_tready`` and ``m_dsp_tvalid`` through their D inputs, and two more flops
  assert the asynchronous clear of the rest one edge later. ``scan_mode`` keeps the
  direct path.
- The RTL's assertions are off while their reset is unknown, because four-state
  simulation from power-up now sees an unknown reset for four edges. The four-state
  reset check judges the outputs from the fourth edge of reset on.
- The layout step of the equivalence check drops antenna diodes, since the router's
  antenna repair placed one in this layout.

Rebuild
-------

Synthesis gave 33,263 cells (31,669 logic cells) against 33,330 (31,606) before. The
flow ran unchanged, in about a minute to the GDS. Sign-off figures, first
implementation against the revised RTL:

=============================== ======================= =======================
Figure                          7664271 (before)        388cdd9 (after)
=============================== ======================= =======================
setup slack, func, slow         +0.748 ns               +0.682 ns
hold slack, fast                +0.068 ns               +0.073 ns
clock latency, slow             1.394 ns                1.366 ns
insertion delay, flops (own)    1.336 to 1.443 ns       1.329 to 1.421 ns
stage spread (own)              0.808 ns                0.643 ns
standard-cell area              741,133 um2             744,780 um2
final utilization               61.5%                   61.6%
scan chains                     403 and 404 flops       404 and 405 flops
IR drop, VDD                    0.07%                   0.10%
power, workload                 37.1 mW                 37.2 mW
DRC markers, LVS                0, clean                0, clean
bench runs                      9                       11
RTL check, points on random     203 of 20,582           46 of 20,597
=============================== ======================= =======================

The whole ``make signoff`` on commit a48fde7, in the working tree, gave SIGNOFF PASS with
30 checks and every own check and equivalence passing (22 minutes). That run's mutant
check left two new survivors, beside the two SRAM wrapper mutants listed before: a
restart bit acting at the wrong table update for slot 3, which the window run could not
see because it restarts only slot 6, and a stuck bit that left slot 30 out of the
last-cell decision, which no wake with slot 30 as its highest valid slot could show. The
sweep run now restarts slot 6 and then names every slot in a cell list, and the cells
run adds 31 short wakes with slots 0 and b valid for each b. The whole sign-off run on
commit 388cdd9 (``signoff run signoff/srch.toml -j 8 --record``, 35 minutes beside a CI
run) then gave SIGNOFF PASS with 29 checks and wrote ``runs/signoff.csv``: 29 of 30
mutants caught over all modules and 19 of 20 in control logic, with only the two SRAM
wrapper mutants surviving, 100% of lines and 99.6% of branches covered.

::

   PASS  mutants      2 of 2 items passed, 1235 s
           note: survivor 13 (all): rtl/srch_sram_512x64.sv:20: u_snapshot.u_snap0.write
             stuck at 0 in '~write', in the logic of u_snapshot.u_snap1.rdata
           note: survivor 102 (control): rtl/srch_sram_512x32.sv:20: '~write' stuck at 1,
             in the logic of u_energy.u_prof1.rdata
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

CI (``.ci/run`` on a clean clone with an empty home) passed on commits a48fde7 (14
minutes) and 388cdd9 (16 minutes, beside the sign-off run).

``make THREADS=8 signoff`` from a clean checkout of commit f032adc (fresh clone, empty
build folder and home) rebuilt the block in 22 minutes and gave SIGNOFF PASS with 30
checks, the record against ``runs/signoff.csv`` included, and every own check and
equivalence passing. Its final DEF is byte-identical to the one signed off in the
working tree.

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   stage_report: pass
   insertion_delay: pass
   scan_order: every chain follows build/flow/scan_chains.txt
   scan_shift: every chain shifts its pattern through in exactly its length
   reset: s_fe_tready 1, m_dsp_tvalid 0, m_dsp_tlast 0, known at every check in and after reset

Both steps of the equivalence check ended with the netlists proved equal (exit status
0), the layout step with the antenna diodes left out.

The stricter antenna deck of the sign-off command's closing notes (the kit's antenna deck
with the diode credit counted only for a diode on the gate's own net) was run once by
hand with KLayout on the final GDS of this layout: 0 markers, in 21 minutes. It is not
part of ``make signoff``.

The sign-off command's drc check was also run once with the kit's extra rules, from a
scratch copy of the configuration with ``[decks] extra_rules = true``
(``signoff run ... --only drc``) on the same GDS: 862 rules against the 590 main ones, 0
markers, in 56 minutes. The committed configuration keeps the extra rules off, so
``make signoff`` does not repeat this. Density was not checked in either run.

::

   PASS  drc          3 of 3 items passed, 3358 s
           note: density was not checked
