Release 2.1, engineering change
===============================

Release 2.1 is delivered as its power recovery layout (record: Release 2.1, final DEF
65f78dbc…943b) with one engineering change, ``srch_lp-fix``, that mends two faults of the
RTL which every earlier release shares. The change is commit a4f46c4, and the figures
below come from the build of that commit on this machine unless a line says otherwise.

Faults
------

Ec/Io. ``srch_ecio`` added 25 to L(peak) - L(S), a constant taken from a derivation that
gave a CPICH of chip energy Ec a coherent sum of 512 sqrt(Ec). The correlator takes one
sample per chip and multiplies it by a code chip of magnitude sqrt(2), so a CPICH whose
samples have power Ec gives 256 sqrt(2 Ec), E = 288 Ec and a constant of
round(8 log2(5,120 / 288)) = 33. The model had the same constant, so every bench run
agreed with the RTL while every record read 8 units (3 dB) low. A lone clean CPICH of
amplitude 90 read -8 in place of 0.

Port enable. ``srch_reset_sync`` opened the ports on ``scan_mode | stage2_q`` while the
clear is ``stage4_q``. After a low sample of ``rst_n`` at edge a alone, stage 2 is high
again at edge a + 3, where stage 4 falls, so the parser's ``tready_q`` and the output
stage's ``tvalid_q`` (with a record waiting) loaded 1 at the edge where the clear starts,
and fell only when the clear reached them through the reset tree. A zero-delay simulation
shows this as a rise and fall within one time step, which no check looked for.

Change
------

``eco/fix.patch`` sets the constant to 33 and the port enable to
``scan_mode | (stage2_q & stage3_q & stage4_q)`` in a copy of release 2.1's RTL, and
``eco/fix.tcl`` makes the same change on the routed database (specification,
Engineering change of release 2.1). Its report (``build/lp/fix/reports/change.rpt``):

.. code-block:: text

   ecio: entry_ecio_q[9:3] take the sum plus 8 through 12 new gates
   port enable: 1 loads of stage 2 (_54546_) take stages 2 to 4 through one gate
   routing: 10 nets that stood before changed their pins and are routed again
   cells added: 13 gates, 0 antenna cells

A first version of the Ec/Io gates rippled the carry to bits 8 and 9 (14 gates). Its
extracted timing made ``entry_ecio_q[9]`` the worst endpoint of the block at +0.575 ns,
since bit 8 arrives at 8.04 ns and passed an AND3 and an XOR. Using the sum's range, bits
9 and 8 now pass one AND gate, and the worst endpoint is again the snapshot read path.

========================================= ============== ===============================
Extracted timing, func mode               Power recovery After the change
========================================= ============== ===============================
slow setup (ns)                           +0.702         +0.702
slow hold (ns)                            +0.277         +0.277
fast setup (ns)                           +2.669         +2.669
fast hold (ns)                            +0.087         +0.087
``entry_ecio_q[9]`` setup, slow (ns)      +1.36          +0.824
``entry_ecio_q[3]`` setup, slow (ns)      \-             +0.957
``tready_q`` / ``tvalid_q`` setup, slow   +1.479 /       +1.479 / +1.523
(ns)                                      +1.523
========================================= ============== ===============================

The repair stage found nothing below its margins (0.05 ns setup, 0.07 ns hold) and added
no cell.

Tests
-----

The bench gained a run, ``ecio_reset``, and an assertion on the ports (Herford-SRCH
build and verification document). On the RTL of release 2.1's power recovery layout, whose
``srch_ecio`` and ``srch_reset_sync`` are those of every earlier release, with the model
at 33:

.. code-block:: text

   fail run/test=ecio_reset: BENCH FAIL ecio_reset: amplitude 90, wake 1: Ec/Io of slot 0 reads -16, expected -8 within 2
   fail run/test=random,seed=2: BENCH FAIL random: s_fe_tready rose at edge 4280, in the reset sampled low from edge a = 4277 (r = 4278)

The other runs fail there on the model's records first. With only the port enable put
back into the changed RTL:

.. code-block:: text

   fail run/test=resync: BENCH FAIL resync: s_fe_tready rose at edge 10237, in the reset sampled low from edge a = 10234 (r = 10235)
   fail run/test=ecio_reset: BENCH FAIL ecio_reset: s_fe_tready rose at edge 115960, in the reset sampled low from edge a = 115957 (r = 115958)

and without the run's first one-edge reset, its second one shows the DSP side:
``m_dsp_tvalid rose at edge 128699, in the reset sampled low from edge a = 128696``. With
the constant alone put back to 25, ``ecio_reset`` fails on its Ec/Io check (-16 against
-8). On the changed RTL every run passes, and the Ec/Io cases read:

.. code-block:: text

   amplitude 90, wake 3: slot 0 code 10 reads ecio 0, expected 0
   amplitude 60, wake 3: slot 9 code 301 reads ecio 0, expected 0
   amplitude 20, wake 3: slot 22 code 77 reads ecio -1, expected 0
   two cells, wake 3: slot 3 code 120 reads ecio -8, expected -8
   four cells, wake 3: slot 16 code 388 reads ecio -16, expected -16

The earlier releases' RTL with ``FROZEN_RELEASE`` (the model at 25, no assertion) passes
its 11 runs. These bench runs were made with the sign-off command's bench check
(``--only design,bench``) on scratch design descriptions. The sign-off configuration
plants both faults again in every run (``[[fault]]``), and each must fail its run.

Sign-off
--------

The first whole run, ``signoff run signoff/srch_lp_fix.toml -j 8 --record --out
build/signoff-fix-full`` on commit a4f46c4, took 22.9 minutes and wrote the
configuration's rows in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 112 s
   PASS  bench        15 of 15 items passed, 540 s
   PASS  equiv        6 of 6 items passed, 717 s
   PASS  gatesim      24 of 24 items passed, 755 s
   PASS  mutants      2 of 2 items passed, 867 s
   PASS  rtl          7 of 7 items passed, 1039 s
           note: not a full proof: 771 of 20156 compare points rest on 20000 random cycles (u_energy.u_prof1.u_sram/A_DIN[0], ...)
   PASS  goals        6 of 6 items passed, 0 s
           note: cells_added = 13, with no bound
           note: nets_rerouted = 42, with no bound
   PASS  faults       2 of 2 items passed, 330 s
   SIGNOFF PASS srch_lp-fix: 31 passed; not applicable: rebuilt, levels, record

``nets_rerouted`` counts the nets whose wires differ from the power recovery layout's;
the change's own report counts 10 nets whose pins changed, beside the 13 new ones. How
the other nets of the 42 split between new nets and wires that the router moved was not
traced. Of the mutants, 50 were caught, two were proved to change no output, and one (a
shift enable of a correlator stuck at 1, which only costs power) was set aside by the
command's rule, as on the power recovery layout. The own checks (``make own-checks-lp-fix``)
passed on the same build, with both equivalence steps.

======================================= ===================== =====================
Figure (sign-off)                       Power recovery layout After the change
======================================= ===================== =====================
setup slack, slow (ns)                  +0.698                +0.698
hold slack, fast (ns)                   +0.089                +0.089
mean clock arrival slow / typ / fast    1.551 / 0.962 /       1.551 / 0.962 / 0.623
(ns)                                    0.623
port skew (ns)                          0.075                 0.075
synthesized cells                       33,872                33,884
cell area (um2)                         746,165               746,314
wire (um)                               2,103,870             2,104,323
workload power (mW)                     31.7374               31.7375
workload energy (nJ)                    22,051                22,051
clock tree power (mW)                   5.157                 5.157
IR drop                                 0.09%                 0.09%
======================================= ===================== =====================

The stage report (spread 0.876 ns), the broadcast fanout report (no register above 32
sink pins), the insertion delay check at three corners, the scan order and shift
simulation, the reset simulation and the clock gating check (98.35% of 6,319 flops) give
the power recovery layout's figures.
