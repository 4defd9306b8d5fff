Closure on the frozen outline
=============================

The block had passed sign-off on a clean checkout of commit f032adc. This work holds
that layout to the frozen outline, measures clock gating, builds the hand-off views by
corner and mode, and makes the SRAM read hold a tested rule. The RTL and the layout did
not change: the final DEF of every build below is byte-identical to the one signed off
on f032adc (sha256 5589bf66...4eae).

Outline
-------

The locked limits now hold the frozen outline as a goal on the die area (2,264,000 to
2,264,500 um2). A sign-off run on the working tree of commit e244e34 passed it with
2,264,241 um2 (``goals 3 of 3 items passed``). The floorplan stage used to size the core
from each netlist's cell area. It now places the die and core at the fixed numbers of
the flow settings and only reports the netlist's starting utilization (54.00%). The
floorplan check compares the layout and the settings with the frozen outline, and the
case that widens both by one site is refused in CI::

   FAIL die (0.0 0.0 1837.92 1232.28) um differs from the frozen outline (0 0 1837.44 1232.28)
   FAIL the flow's die setting (0 0 1837.92 1232.28) differs from the frozen outline (0 0 1837.44 1232.28)
   FAIL the flow's core setting (10.08 11.34 1827.84 1220.94) differs from the frozen outline (10.08 11.34 1827.36 1220.94)

The pending row for the cell count was removed, since nothing fails under the locked
cell ceiling. The README keeps the specification's size from the synthesis report.

Clock gating
------------

The clock gating check traces every flop's clock pin through the tree's buffers and
inverters to a gate or to ``clk_core``, and wants a listed reason for every register on
the free clock. On the final layout 6,231 of 6,466 flops (96.37%) sit behind the 147
gates. The other 235 are strobes and valid bits, state machines and counters, small
control registers and the reset synchronizer, and three registers that the RTL leaves
ungated although they load only now and then (``u_parser.named_q`` and ``u_rank.valid_q``,
32 flops each, and ``u_capture.word_q``, 11 flops). The RTL was not changed for them. The
case that moves the cell peak registers onto the clock port's net is refused::

   FAIL u_energy.peak_p_q is on the free clock with no reason listed (24 flops)

Hand-off views
--------------

``make handoff`` now extracts once per corner from the final database, with the kit's
nominal OpenRCX rules and the technology LEF's cut resistances, and scales the slow and
fast corners' capacitance by 1.12 and 0.88 as sign-off does. It writes a Liberty view for
each mode and corner, each in a session of its own, gives the abstract's signal pins the
gate and diffusion areas on their nets, hands over the resolved mode SDCs, and puts the
stage and fanout reports beside the views. Worst slack from the views' sessions:

======= ======= ========== ==========
Mode    Corner  Setup (ns) Hold (ns)
======= ======= ========== ==========
func    slow    +0.655     +0.282
func    typical +2.110     +0.139
func    fast    +2.686     +0.063
shift   slow    +32.685    +0.282
shift   typical +35.452    +0.139
shift   fast    +37.049    +0.063
======= ======= ========== ==========

Before, every corner read the flow's one SPEF, and the fast ``func`` view gave +0.072 ns
of hold, 0.009 ns kinder than its own corner's parasitics. Total wire capacitance is
328.969 pF slow, 293.723 pF typical and 258.476 pF fast. The hand-off check reads each
view back, and its two cases (damaged views, one SPEF for every corner) are refused.

SRAM read hold
--------------

The two mutants that survived earlier sign-off runs hold an SRAM's read enable high
through a write. The specification now states that a write never drives the read data,
and the bench simulates the macros with the project's model, which reports such a
write (record: SRAM read hold in the bench). Both mutants are now caught.

Sign-off
--------

``make THREADS=8 signoff`` from a clean checkout of commit 67b8216 (fresh clone, empty
build folder and home) rebuilt the block and gave SIGNOFF PASS with 30 checks, the
record against ``runs/signoff.csv`` included, and every own check and equivalence
passing, in 25 minutes beside a CI run. The figures of ``runs/signoff.csv`` did not move,
so the record was not renewed.

::

   PASS  mutants      2 of 2 items passed, 1290 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   spread 0.643 ns, limit 1.628 ns (20% of 8.138 ns)
   max 1.421 ns, min 0.918 ns, skew 0.503 ns, limit 2.7 ns
   scan_order: every chain follows build/flow/scan_chains.txt
   scan_shift: every chain shifts its pattern through in exactly its length
   clock_gating: pass, 96.37% of 6466 flops behind a clock gate

Both steps of the equivalence check proved the netlists equal. CI (``.ci/run`` on a clean
clone of 67b8216 with an empty home) passed in 17 minutes, with the new outline, clock
gating and SRAM cases.

=============================== ======================== ========================
Figure                          Before (f032adc)         After (67b8216)
=============================== ======================== ========================
die area against the lock       not a goal               2,264,241 um2, passes
setup / hold slack              +0.682 / +0.073 ns       the same
mutants, whole / control draw   29 of 30 / 19 of 20      30 of 30 / 20 of 20
coverage, lines / branches      100% / 99.6%             the same
clock gating                    not measured             96.37% of 6,466 flops
fast hand-off view, hold        +0.072 ns (slow SPEF)    +0.063 ns (fast SPEF)
hand-off views                  func, three corners      func and shift, three
                                                         corners, SPEF per corner
=============================== ======================== ========================

Not run: the kit's extra DRC rules and the stricter antenna deck (last run on the same
GDS, record of the RTL revision), and a density check.
