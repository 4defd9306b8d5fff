Release 2.0
===========

Release 2.0 of ``srch`` is commit cc52bc1, the compact derivative ``srch_compact``:
release 1.1's design (release 1.0's RTL with the clock gating patch, ``NUM_CORR`` = 24)
laid out afresh by the flow's own stages in a die of 1,692.96 x 1,137.78 um, with the
settings of ``compact/``. It was built once from a clean checkout (a fresh clone, an empty
build folder that was a link to a scratch folder, an empty home, eight threads for
synthesis and layout), and every result below comes from that one build. The same build
rebuilt releases 1.0 and 1.1 byte for byte, and release 2.0's final DEF came out equal to
that of the recorded sign-off run on the layout of commit 41d0bc3.

============ ====================================================================
Release      Final DEF, sha256
============ ====================================================================
1.0          5589bf66a1cb2697a0142056b108dc9a72e04bd505a981ac7b663e3463dc4eae
1.1          1318985f7d26d6b2065166f25af0c851027b9f60dfc0cd7118bec2d146935ca2
2.0          65b68ae335fe29b3e87b7267de8e21679b9970046348de8bfd8381ed228d0a05
============ ====================================================================

Commands and run times
----------------------

========================================================================================= ========= ======
Command                                                                                   Time      Result
========================================================================================= ========= ======
``make signoff``                                                                          61.9 min  exit 0
``signoff run signoff/srch_compact.toml -j 4 --release --out build/signoff/release-2.0``  48.3 min  exit 0
``make handoff``                                                                          3.1 min   exit 0
``make handoff-1.1``                                                                      3.2 min   exit 0
``make handoff-1.0``                                                                      1.5 min   exit 0
========================================================================================= ========= ======

``make signoff`` built release 1.0 to GDS, release 1.1 from it and release 2.0 from the
patched RTL's synthesis, in about five minutes, then ran the three configurations side by
side at four threads each, and then the own checks and equivalence on the three final
layouts. The release run started once release 2.0's GDS was written, beside the three, so
the machine ran sixteen sign-off threads for most of the hour::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 721 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS srch-eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS srch_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.0's own checks (releases 1.0 and 1.1 gave the lines of their own records)::

   spread 0.169 ns, limit 1.628 ns (20% of 8.138 ns)
   fanout: 530 registers drive into u_corr_array, 0 above 32 sink pins
   flops                                          6466      1.659      1.533   mean 1.602
   spare flops (spare_*), left out                  34          -          -
   max 1.659 ns, min 1.228 ns, skew 0.431 ns, limit 2.7 ns
   insertion_delay: pass
   scan_order: every chain follows build/compact/scan_chains.txt
   scan_shift: every chain shifts its pattern through in exactly its length
   reset: s_fe_tready 1, m_dsp_tvalid 0, m_dsp_tlast 0, known at every check in and after reset
   clock_gating: pass, 97.53% of 6466 flops behind a clock gate
   check-spare-case: the checks and the clock arrival procedures refused the tied flop

Both steps of equivalence proved release 2.0's final netlist equal to the patched RTL
(exit status 0). The release run (``report.json``: verdict PASS, release true, nothing
left unrun)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1816 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS srch_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures of the release build's ``srch_compact`` run equal those of the recorded run on
41d0bc3 in every field but the RTL simulation's run time.

The derivative's ECO stage
--------------------------

The ECO stage extracted the routed database with sign-off's rules and corner scales and
found nothing to repair (``build/compact/eco/reports/repair.rpt``)::

   before repair: setup +0.596 ns, hold +0.078 ns, 0 slew, capacitance or fanout violations
   repair: nothing to repair, margins 0.050 ns setup and 0.070 ns hold

Its gated flops land within 0.02 ns of every flop's mean at the slow corner (1.508 to
1.531 ns against 1.526 ns), since release 2.0's tree was built with the gates in the
netlist. Sign-off reads 0.10 ns more setup slack than the stage's own extraction.

Release 1.1 against release 2.0
-------------------------------

Release 1.1's figures are from its release build of commit 455a146, release 2.0's from this
build. Slack is with 5% derates and the mode's uncertainties. Free area is the core less
each macro with its 20 um halo (and, in release 2.0, the blocked slot between the north
macros), as the floorplan stage reports it; release 1.1's placement is release 1.0's.

==================================== ========================== ==========================
Figure                               Release 1.1                Release 2.0
==================================== ========================== ==========================
die                                  1,837.44 x 1,232.28 um,    1,692.96 x 1,137.78 um,
                                     2,264,241 um2              1,926,216 um2 (-14.9%)
core                                 1,817.28 x 1,209.60 um,    1,672.80 x 1,115.10 um,
                                     2,198,182 um2              1,865,339 um2
starting utilization                 54.00%                     63.85%
final utilization                    61.9%                      72.8%
free area                            1,414,698 um2              1,076,340 um2
free area fill, placed / final       50.6% / 53.1%              66.8% / 69.5%
placement density setting            0.62                       0.70
global route overflow, first routes  2,542 tracks, 872 edges    4,475 tracks, 2,403 edges
global route overflow, final         0                          0
wirelength, routed                   2,066,307 um               1,961,287 um
vias                                 311,979                    309,728
``func`` setup slow / typ / fast     +0.682 / +2.066 / +2.665   +0.697 / +2.147 / +2.720
``func`` hold slow / typ / fast      +0.350 / +0.173 / +0.073   +0.269 / +0.168 / +0.079
``shift`` setup slow / typ / fast    +32.53 / +35.36 / +37.00   +32.35 / +35.25 / +36.92
``shift`` hold slow / typ / fast     +0.350 / +0.173 / +0.077   +0.314 / +0.168 / +0.079
mean clock arrival, slow             1.367 ns                   1.522 ns
flops' insertion, late derate        1.372 to 1.489 ns          1.533 to 1.659 ns
SRAM clock pins lead the flops by    0.12 to 0.47 ns            0.05 to 0.37 ns
clock skew (sign-off)                0.110 ns                   0.117 ns
port skew                            0.055 ns                   0.053 ns
stage spread, energy path            0.477 ns                   0.169 ns
workload power, typical              36.68 mW                   36.40 mW
clock tree power                     7.63 mW                    7.32 mW
register / logic / SRAM power        14.85 / 6.29 / 7.91 mW     14.88 / 6.29 / 7.91 mW
wire capacitance, slow               318.2 pF                   313.6 pF
static IR drop, VDD / VSS            0.10% / 0.08%              0.08% / 0.08%
placed cells (no fill)               40,186                     40,171
cell area                            750,637 um2                747,781 um2
spare clusters                       33 (297 cells, 99 ties)    34 (306 cells, 102 ties)
DRC (main rules)                     0 markers                  0 markers
LVS                                  clean                      clean
stricter antenna deck                0 markers                  0 markers
coverage, lines / branches           100% / 98.9%               100% / 98.9%
mutants                              30/30, 20/20               30/30, 20/20
==================================== ========================== ==========================

The die is 14.9% smaller. The placed cells fill 69.5% of the free area at the end, against
53.1% in release 1.1, and global route's first pass overflowed on nearly three times as
many edges before its repair passes cleared them. Setup slack is 0.015 ns better and hold
at the fast corner 0.006 ns better, with 5% less wire in all.

Release 2.0 draws 0.29 mW less on the same workload. The clock tree gives 0.31 mW of it:
its wires are shorter in the smaller die, and the whole layout has 1.4% less wire
capacitance. Register, logic and SRAM power are within 0.03 mW of release 1.1's, since
the netlist and its activity are the same.

The clock arrives 0.155 ns later than in release 1.1, still 1.04 ns inside the 2.7 ns
limit. Release 2.0's tree was built and repaired on timing with the technology LEF's via
resistances, ten times the platform's that release 1.0's flow used, and release 1.1 kept
release 1.0's tree. The difference was not traced further. The chip must balance its
tree to release 2.0's own clock arrival (integration notes, Compact derivative).

The picture in the README (``runs/srch_release_2_0.png``) is this build's routed layout,
written by ``flow/final_image.tcl``. It is byte-identical to the committed one.

Hand-off views
--------------

``make handoff`` wrote release 2.0's views into ``build/compact/handoff/`` and checked them.
``make handoff-1.1`` and ``make handoff-1.0`` rebuilt the views of the earlier releases, and
their LEF, netlist and fast ``func`` view have the checksums of the release 1.1 and 1.0
records. The GDS holds the stream writer's date, so its sum changes with every build.

================================== ================================================================
File                               sha256
================================== ================================================================
``srch.gds``                       8ec072a68b3eb61dbd8bba68826628f18d225767c7ec39e3fe40ee072c480dbf
``srch.lef``                       2c63a4ab714c0620dba0aaa9dcc8acf6af7fa8035c3fefa1ab71822a7cb2dcc2
``srch.v``                         ea89b1b6b31dfb23d26182eb0068b2ab706731e2039fd00423cc128b52c41766
``srch_fill.v``                    5d6366ef60a74ed54875679c1ebc4b267d4db8d35d20cc84c4cac2d57ec7c1c7
``srch_slow_1p08V_125C.spef``      dc5b8eea05033ca13139d7086df56fd7e29065404bb5f21d8f15d415d3f16dca
``srch_typ_1p20V_25C.spef``        6906869b812508399e723d5c0df1cef6500eea53da360b6186d338fd180c8a8c
``srch_fast_1p32V_m40C.spef``      dd444f1186a51839a953b2703751e06cfacf271325fa64c673dd94a866f82601
``srch_func_slow_1p08V_125C.lib``  7c4d519722b9d08932fe4892c4f6995f15aced41def3ff4a70319639018ea4e1
``srch_func_typ_1p20V_25C.lib``    cbc058d7ccb066429cc87ec01bd0dbb22a25fe8e1f62788098152a56366adcc2
``srch_func_fast_1p32V_m40C.lib``  850bdac29208ca6aa6f94b0403d068f8cb225b2b0b543a15833eb53640127e39
``srch_shift_slow_1p08V_125C.lib`` f3b50c25ed71c8ff9f1ca62db86fe6d81ae85aa09ea632e39ef8fa74b88c0822
``srch_shift_typ_1p20V_25C.lib``   bdde9308b5c15d2bf04c09f45aa1e107968138fa8902d51576a85c35720fa79f
``srch_shift_fast_1p32V_m40C.lib`` 84bb56473dee08e8dfbb072aca3e0e8d605c957c5d1d962dec6bed44c8ccd5e9
``srch_func.sdc``                  9a9dd05528391421413ca5d9936c75d229179e0b2f152975e2dc3df69cf0cec1
``srch_shift.sdc``                 16da90d8ab479e486f8ec2e39017bff9a4cd2b056fd94c7b3e908747cae5c1e1
``stage_report.rpt``               65816675cff4ae2bd59b59e0f1bef443b47dc02dc697d2262f5a53ef0dec0641
``fanout_report.rpt``              98b819cd71dc02d2d6fd7a0e0b7a670ef16b40ff64e2602943373a306706beb3
================================== ================================================================

Checks run by hand
------------------

The stricter antenna deck of the sign-off command's closing notes ran on this build's GDS
in 19.8 minutes and wrote no marker. The kit's extra DRC rules are not part of ``make
signoff``, since a release of over 10,000 cells leaves them out. They were run on the same
GDS, with the sign-off command's drc check alone from a scratch configuration that differs
from ``signoff/srch_compact.toml`` only in ``extra_rules = true``, in 111.5 minutes at two
threads::

   PASS  drc          3 of 3 items passed, 6686 s
           note: density was not checked

The deck ran 862 rules and wrote no marker.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of commit f946a83 with an empty home, CI=true and
nothing else set, in 15.1 minutes, beside the DRC run of the extra rules. The bench,
coverage and mutant run took 904 s in the background and set the time. The other steps
took 744 s one after another, among them the derivative's placement (with its
synthesis), its floorplan and scan checks with their cases, the two cases of its
placement stage (a spare reach of 100 um, and a functional flop without a clock beside
the spare flops, 19 s), equivalence of its placed netlist (121 s) and its early run
(62 s). An earlier run on 4b43513, before those two cases, took 14.9 minutes.

It passed again on commit d378ec5, which holds every later change to scripts and make files,
in 14.4 minutes, with the mutant run at 864 s and the other steps at 704 s.

The commits between cc52bc1 and f946a83 that touch more than documents add the two
placement cases: ``flow/place.tcl`` gained the hook through which a case changes the
placed layout, and CI runs the cases. Releases 1.0 and 2.0 were built again from
f946a83 in the working tree, and their final DEFs kept the checksums above. After
f946a83, commit 7ac70fb renames the scratch folders of two equivalence runs, and the
other commits change only documents and records.

Not checked
-----------

Density was not checked, in sign-off or by hand. The floorplan trials that chose the
outline, the channel and the placement density ran the layout tool's flow only (record of
the compact floorplan trials). Liberty views model the ``func`` and ``shift`` modes at
three corners from one extraction with scaled capacitance, as in release 1.1.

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
