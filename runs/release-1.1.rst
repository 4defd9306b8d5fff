Release 1.1
===========

Release 1.1 of ``srch`` is commit 455a146. It is an engineering change on release 1.0
(commit e7c1431): the three registers that release 1.0 leaves on the free clock go
behind clock gates, and 33 clusters of spare cells are added, on release 1.0's routed
database. It was built once from a clean checkout (a fresh clone, an empty build folder
that was a link to a scratch folder, an empty home, eight threads), and every result
below comes from that one build. Release 1.0's final DEF came out byte-identical to the
released one (sha256 5589bf66...4eae), which the change checks before it starts, and the
change's final DEF byte-identical to that of the recorded sign-off run on the working
tree of 207b59e (sha256 1318985f...35ca2).

Commands and run times
----------------------

===================================================================================== ========= ======
Command                                                                               Time      Result
===================================================================================== ========= ======
``make THREADS=8 eco``                                                                1.8 min   exit 0
``make THREADS=8 signoff``                                                            49.8 min  exit 0
``signoff run signoff/srch_eco.toml -j 6 --release --out build/signoff/release-1.1``  28.1 min  exit 0
``make THREADS=8 handoff``                                                            3.2 min   exit 0
``make THREADS=8 handoff-1.0``                                                        1.8 min   exit 0
===================================================================================== ========= ======

``make eco`` built release 1.0 from the RTL to its final database (in about a minute),
patched and synthesized the copy of the RTL and ran the change. The release run started
after it, beside ``make signoff``. ``make signoff`` ran both configurations one after the
other, then the own checks and equivalence on both layouts::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS srch-eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1's own checks (the release 1.0 ones gave the lines of its own record)::

   spread 0.477 ns, limit 1.628 ns (20% of 8.138 ns)
   fanout: 530 registers drive into u_corr_array, 0 above 32 sink pins
   flops                                          6466      1.489      1.372   mean 1.443
   spare flops (spare_*), left out                  33          -          -
   insertion_delay: pass
   scan_order: every chain follows build/flow/scan_chains.txt
   scan_shift: every chain shifts its pattern through in exactly its length
   reset: s_fe_tready 1, m_dsp_tvalid 0, m_dsp_tlast 0, known at every check in and after reset
   clock_gating: pass, 97.53% of 6466 flops behind a clock gate
   check-spare-case: the checks and the clock arrival procedures refused the tied flop

Both steps of equivalence proved the change's final netlist equal to the patched RTL
(exit status 0). The release run (``report.json``: verdict PASS, release true, nothing
left unrun)::

   PASS  drc          3 of 3 items passed, 1672 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        8 of 8 items passed, 0 s
           note: cells_added = 419, with no bound
           note: nets_rerouted = 264, with no bound
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS srch-eco: 31 passed; not applicable: rebuilt, levels, faults

The change
----------

The change's summary (``build/eco/reports/change.rpt`` and ``repair.rpt``)::

   u_parser.u_gate_named.u_icg: 32 flops of u_parser.named_q on 6 leaf buffers, clock from clknet_leaf_23_clk_core (8 loads) through sg13g2_buf_8, flops at 1.426 ns, target 1.436
   u_rank.u_gate_valid.u_icg: 32 flops of u_rank.valid_q on 7 leaf buffers, clock from clknet_leaf_30_clk_core (8 loads) through sg13g2_buf_8, flops at 1.437 ns, target 1.436
   u_capture.u_gate_word.u_icg: 11 flops of u_capture.word_q on 2 leaf buffers, clock from clknet_leaf_22_clk_core (8 loads) through sg13g2_buf_8, flops at 1.395 ns, target 1.436
   spares: every cell lies within 152 um of a cluster (farthest u_seq.dump_q$_DFF_PP0__clone28), limit 155 um
   cells added: clock_gate 3, enable_logic 15, clock_buffer 4, spare 396
   before repair: setup +0.651 ns, hold +0.053 ns, 0 slew, capacitance or fanout violations
   repair: 1 cells added

The change's own timing uses sign-off's extraction rules, the technology LEF's cut
resistances and the corner scales of the capacitance, and agrees with sign-off on the
same layout (``func`` mode, 5% derates):

============================ ============ ============ ============ ============
Layout                       Setup, slow  Hold, slow   Hold, fast   Source
============================ ============ ============ ============ ============
after the change, no repair  +0.651 ns    +0.264 ns    +0.053 ns    change
after the change, no repair  +0.682 ns    +0.263 ns    +0.053 ns    sign-off
final, after repair          +0.651 ns    +0.322 ns    +0.076 ns    change
final, after repair          +0.682 ns    +0.350 ns    +0.073 ns    sign-off
============================ ============ ============ ============ ============

The first sign-off row is the run of the working tree of 5fa8b81, whose change had no
repair stage yet (418 cells added, 261 nets rerouted), the second is this build's. No electrical limit was broken, so repair added only the
hold buffer. The sign-off command reported nothing on the spare cells (no constant
output, unread input or undriven net), so the change's configuration needs no
``[[allow]]`` entry.

The gate's tap is chosen on placement parasitics, where the flops' mean is 1.436 ns. On
sign-off's extraction the gated flops land at 1.339 to 1.375 ns (``named_q``), 1.341 to
1.355 ns (``valid_q``) and 1.325 to 1.354 ns (``word_q``), against every flop's mean of
1.374 ns: 0.02 to 0.05 ns early, within the 0.1 ns of the plan.

The first sign-off run of the change (working tree of 5fa8b81, no repair stage yet)
passed every check but the record, with hold +0.053 ns at the fast corner against
release 1.0's +0.073 ns. The worst path ran from ``u_capture.word_q[4]`` into the
address of ``u_snap0``, with the counter's clock now 0.02 ns earlier at the fast corner.
The change then got its repair stage, on sign-off's extraction, with release 1.0's hold
margin of 0.07 ns: one hold buffer brought hold back to +0.073 ns, and nothing else
changed.

Frozen check, against release 1.0's final DEF. The ``[frozen]`` table starts from that
DEF rather than from the database, because the sign-off command's OpenROAD refuses the
layout tool's database (schema revision 0.139 against its 0.129); the DEF is the one that
the change checks by its checksum before it starts.

=============== =====
Figure          Value
=============== =====
cells added     419
cells removed   0
cells resized   0
cells moved     0
nets rerouted   264
=============== =====

The 419 are the 3 gates, 15 cells of their enables, 4 clock buffers, 396 spare cells and
1 hold buffer. The ports, placement, pins, pin order and outline are unchanged. Of the
264 nets whose wiring differs, 31 are the nets whose pins changed; the other 233 are
nets that the router changed around them.

Release 1.0 against release 1.1
-------------------------------

Sign-off figures are from this build's two configurations; the insertion delay is the
own check's on each layout with the slow corner's extraction of the hand-off (release
1.0's run by hand on its hand-off SPEF).

=============================== ================== ==================
Figure                          Release 1.0        Release 1.1
=============================== ================== ==================
setup, slow corner              +0.682 ns          +0.682 ns
hold, fast / slow corner        +0.073 / +0.301 ns +0.073 / +0.350 ns
shift setup / hold              +32.54 / +0.077 ns +32.53 / +0.077 ns
mean clock arrival, slow        1.366 ns           1.367 ns
flops' insertion, late derate   1.381 to 1.489 ns  1.372 to 1.489 ns
clock skew (sign-off)           0.103 ns           0.110 ns
port skew                       0.054 ns           0.055 ns
workload power, typical         37.17 mW           36.68 mW
clock tree power                7.76 mW            7.63 mW
register power                  15.21 mW           14.85 mW
flops behind a clock gate       96.37% (147 gates) 97.53% (150 gates)
placed cells (no fill)          39,767             40,186
cell area                       744,780 um2        750,637 um2
static IR drop, VDD / VSS       0.10% / 0.08%      0.10% / 0.08%
DRC (main rules)                0 markers          0 markers
LVS                             clean              clean
stricter antenna deck           0 markers          0 markers
coverage, lines / branches      100% / 99.6%       100% / 98.9%
mutants                         30/30, 20/20       30/30, 20/20
=============================== ================== ==================

Power fell by 0.49 mW (1.3%). The 75 flops of the three registers and the 14 leaf buffers
that clock only them now clock on the enables alone: the parser's membership on cell
list words, the rank valid bits on a wake start, an insertion or a pop, and the snapshot
word count once in four samples. The clock tree gave 0.13 mW of it and the registers
0.36 mW.

Branch coverage fell from 257 of 258 to 259 of 262 branches. Besides the branch that
release 1.0 leaves uncovered (``srch_energy.sv`` line 112), the implicit hold of
``named_q`` and of ``valid_q`` cannot be reached any more, because their gated clocks
tick only under the enables that the hold excludes.

Hand-off views
--------------

``make handoff`` wrote release 1.1's views into ``build/eco/handoff/``. The abstract is
byte-identical to release 1.0's, since the outline, pins and obstructions did not change,
and so are the two mode SDCs. ``make handoff-1.0`` rebuilt release 1.0's views in
``build/handoff/``, and its LEF, netlist and fast ``func`` view have the checksums of the
release 1.0 record. The GDS holds the stream writer's date, so its sum changes with every
build.

================================== ================================================================
File                               sha256
================================== ================================================================
``srch.gds``                       1120f91bad5f5c94507a12f2f9dd0718cf0b6661af5aa03307ed1718fc7955b5
``srch.lef``                       c4ee20cb8b0cb5078e5ac53c2051680fd867e0684d5a151f0cde31b2bfd2c265
``srch.v``                         56f753f24ca1a7c80f274dc8ab2791962275d8191b846813bf5378780f78ff55
``srch_fill.v``                    a93122cd55851154b90febf807486db1b1044c853b48564652e882881853545c
``srch_slow_1p08V_125C.spef``      07ba28da7ca022ef7d23838bc33cdc9265c5e6345834a27b3fbb73fdbead7bbc
``srch_typ_1p20V_25C.spef``        8e3ff528b9658a4a547afdf981bfbd5348bf0b0103f969a6f5c93ee99492c0a6
``srch_fast_1p32V_m40C.spef``      d097570361c83aca37cb5af1dcb9eaa38fec4c37266a8be5d20fb0b5ea8acf7f
``srch_func_slow_1p08V_125C.lib``  5799a433616d33f3eec0658f6252f1cfa2d46d180a5e600b4a3901aa5026179d
``srch_func_typ_1p20V_25C.lib``    4a406b182bf1b6f0f07745fb2af4849226ddc60c68b9caecbfe9334616d50003
``srch_func_fast_1p32V_m40C.lib``  515ae936fa9d8cc3794dbf7be04c376e7b379704d86c4986330ba304744260b3
``srch_shift_slow_1p08V_125C.lib`` 0ada7e6e04c3fd13f290fb814ce2d7ff046390b52e9e38715319e1da8465bdb1
``srch_shift_typ_1p20V_25C.lib``   bd60c039c6d4a7b1732956835f50a81c2d1a0889f64430d330aea90ae903d242
``srch_shift_fast_1p32V_m40C.lib`` 9ffd253f1e5538d1908a270056673cddbedd962326721a0001284a5e149a286c
``srch_func.sdc``                  10757973f292b2635b5091319737b81b56848ee791c97316c93c76f21eae049c
``srch_shift.sdc``                 47bc8f30eccec66489efaad410ea0af8a3bb025a496456814ea7209e1e36086a
``stage_report.rpt``               0d1f7b650f10ac46548d757d3134638bcda0696d77dd68be310b37db14e31a97
``fanout_report.rpt``              b63fba9a45ace8f72df1a78e32f135f8229e9b6af6d4841a774a963fb717d31a
================================== ================================================================

The views' sessions report setup +0.651 ns and hold +0.282 ns at the slow corner and
hold +0.063 ns at the fast corner in the ``func`` mode (integration notes, Views).

The picture ``runs/srch_release_1_1.png`` is written by ``eco/image.py`` from the
change's GDS and DEF: the SRAMs in grey, the spare clusters in orange, and the new
gates with their enables and buffers in red. ``runs/srch_routed.png`` stays as release
1.0's routed picture, written by ``flow/final_image.tcl``.

Not in the sign-off
-------------------

The release run leaves out the kit's extra DRC rules, as the sign-off command does for
a release of over 10,000 cells, and no density check was run. Deck runs made by hand on
a copy of this build's release 1.1 GDS, beside the release build, and not part of
``make signoff``:

- The stricter antenna deck of the sign-off command's closing notes, in KLayout: 0
  markers, in 18 minutes.
- The sign-off command's DRC check with the extra rules switched on, from a scratch copy
  of the change's configuration (``--only drc``): ``PASS  drc  3 of 3 items passed, 8346 s``,
  862 KLayout rules and 0 markers, in 139 minutes, most of them on one core.

CI (``.ci/run`` on a clean clone with an empty home) passed on commit 207b59e in 18
minutes, with the bench on the patched RTL in the change's configuration, and on the
release commit 455a146 in 22 minutes, beside the extra-rules run above. The commits after
the release commit change only the records and the documents.

Faults found after the release
------------------------------

Two faults that every release up to release 2.1's power recovery layout shares were
found after release 2.1, and release 2.1's engineering change mends them (record:
Release 2.1, engineering change). This release keeps both, and its layout and checksum
stay as released:

- Every Ec/Io that it reports is 8 units (3 dB) below the definition, because
  ``srch_ecio`` adds 25 where the definition gives 33 (interface document, Ec/Io).
- After a low sample of ``rst_n`` at one edge only, both port registers load 1 at edge
  a + 3, where ``s_fe_tready`` would be high or a record waits, and fall only when the
  clear reaches them (interface document, Reset).

Its sign-off configuration runs the bench as it stood at the release: with the bench's
define ``FROZEN_RELEASE`` the model adds 25, and the port check and run ``ecio_reset``
are left out. Both checks fail on this release's RTL, whose two files are those of release
2.1's power recovery layout, on which the failures are recorded.
