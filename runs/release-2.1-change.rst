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

Release build
-------------

The release build ran ``make signoff`` on a clean export of commit ae96c7c (``git
archive``), without git history, with an empty build folder that was a link to a scratch
folder and an empty home. It rebuilt every release and the change, and every figure in
the tables above recurs in it.

=============================================================================== ======== ======================================
Command                                                                         Time     Result
=============================================================================== ======== ======================================
``make signoff``                                                                71.5 min exit 0, five SIGNOFF PASS
``signoff run signoff/srch_lp_fix.toml -j 6 --release``                         31.8 min exit 0, SIGNOFF PASS, 32 checks
strict antenna deck on the change's GDS (one core)                              13.1 min 0 markers
kit's extra DRC rules on the change's GDS (two threads)                         59.0 min 0 markers, 862 rules
=============================================================================== ======== ======================================

``make signoff`` built every release in 3.3 minutes, ran the five configurations in 58.3
minutes and the checksums, own checks and equivalence in 10.2 minutes:

============== ======== ================================
Configuration  Time     Verdict
============== ======== ================================
srch_lp-fix    26.8 min SIGNOFF PASS, 32 checks
srch_lp        20.2 min SIGNOFF PASS, 30 checks
srch           19.5 min SIGNOFF PASS, 30 checks
srch-eco       18.9 min SIGNOFF PASS, 31 checks
srch_compact   18.5 min SIGNOFF PASS, 30 checks
============== ======== ================================

The five final DEFs matched their checksums: releases 1.0 (5589bf66…4eae), 1.1
(1318985f…35ca2), 2.0 (65b68ae3…0a05) and 2.1 (65f78dbc…943b), and the change
(cde2f531…afac), which equals the working build's. The own checks and both equivalence
steps passed on the five final layouts, and release 2.0's placed-layout checks and cases
passed. The sampler gave a peak of 11.6 cores over a minute, 13.7 in one 5 s sample, and
16.7 GB.

The release run started after ``make signoff`` and passed the release bars with nothing
open. The kit's extra DRC rules ran beside it on the change's GDS of the same build
(sha256 1d65c1e8…301f), with a scratch configuration that differs from
``signoff/srch_lp_fix.toml`` only in its name and ``extra_rules = true``, at two threads
with ``--only drc``. It took 59.0 minutes and gave ``PASS drc 3 of 3``: 862 rules ran and
wrote 0 markers. The strict antenna deck of the sign-off command's closing notes ran
beside them too.

Hand-off views
--------------

``make handoff`` wrote the views of the change in the release build in 1.7 minutes, and
every read-back check passed. ``srch.lef`` is byte for byte the one that ``make
handoff-2.1-base`` wrote from the power recovery layout in the same build, and the views'
worst slacks are those in the integration notes.

================================== ================================================================
File                               sha256
================================== ================================================================
``srch.gds``                       1d65c1e8fbbbc4c4bb6f7c58066290c84c1bf45022c67a157ee32652c7f4301f
``srch.lef``                       0d8533d22efd9b323f25c60653b35f618176e3526a81f47b22c68b62df89dabb
``srch.v``                         d4a47d18df0712948e9cb08432d3432aa9077b3605ae4cb0a553c8cac6a34694
``srch_fill.v``                    0f339e0291f9d9961b0a47b9fdbe254456fab953add6457feefb440ec07737b6
``srch_func.sdc``                  58bb3e306109e5c3f7cf95f968bb4c62fac0d8ce2e89ab3e53f1a4d370c48ef6
``srch_shift.sdc``                 67e585ccbd98cc0173dad66e79762b41860efbde14f339bc3b30458929648118
``srch_slow_1p08V_125C.spef``      f028237109a9632deb9fa01e2a1502436a4116b41b0b1e3828a80eeeee76fc01
``srch_typ_1p20V_25C.spef``        294a8fb04705380cf4e499f1ce3dfc134b2ee1ca7ad995db4a5a4e7adc497a80
``srch_fast_1p32V_m40C.spef``      850fa3dfb33f01e04904a0c76ffc498f88fecdb74c6657e94e79e454cec4d21d
``srch_func_slow_1p08V_125C.lib``  d7f4bc368ee73b01ade8d000c185e909dc4411506afb7de137ba10d3e62a8d9f
``srch_func_typ_1p20V_25C.lib``    ccc44eb0b5a2dca4fcbdd4ceb3cdef6f9d4ca5c0da476b896cf1e756b83961ed
``srch_func_fast_1p32V_m40C.lib``  da912a4ae845a030e62cc529f1be645cd3a9bfb74ff0c0f10c155117bfa321cc
``srch_shift_slow_1p08V_125C.lib`` 4d34fe1e42248cf2f74b9c515937a566bef1c26cde84ab982882267330446b96
``srch_shift_typ_1p20V_25C.lib``   997cdb92fcee2fdd6f384fb6575f618490975d4deb7a42d62410ef97fbf32e22
``srch_shift_fast_1p32V_m40C.lib`` a75a460486ef16d22568eebc2518720d27a183870cc71a76810d97497ccb5a01
================================== ================================================================

Commits after the release build change the documents, add the change's final DEF to the
checksums that ``make signoff`` checks (8faf9c2), and reword the ECO stages' legalization
stop and add the change's cases (c2f8b9e). On the working tree of c2f8b9e the stages of
releases 1.1, 2.0 and 2.1 and of the change ran again and gave the released final DEFs
byte for byte, ``make check-fix-case`` refused a moved cell and a buffered port enable,
and ``make check-eco-case`` passed. A second ``make signoff`` on a clean export of commit
3cf062e, the last before this paragraph, took 69.2 minutes and exited 0: five SIGNOFF
PASS verdicts (``srch_lp-fix`` 24.2 min, ``srch_lp`` 20.7, ``srch`` 20.0, ``srch-eco``
19.3, ``srch_compact`` 18.2), the five checksums, the change's among them, and the own
checks and equivalence on every final layout. Its runs peaked at 12.0 cores over a
minute, 15.5 in one sample, and 16.7 GB.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of commit 8faf9c2 with an empty home in 11.1 minutes:
the background run of bench, coverage and mutants on the changed RTL (``function-lp-fix``)
took 667 s, and the other steps ran beside it.

Not checked
-----------

- The faults were shown with zero-delay simulations at the ports. No gate-level run with
  a delayed clear was made, on the earlier netlists or on the changed one.
- The three interface statements on the over-long slot's discard, the snapshot words of a
  slot cut by a reset and a stopped clock describe the RTL's behaviour and were not
  simulated here.
- Density was not checked, as on every release.
