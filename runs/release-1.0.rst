Release 1.0
===========

Release 1.0 of ``srch`` is commit e7c1431. It was built once from a clean checkout (a
fresh clone, an empty build folder that was a link to a scratch folder, an empty home,
eight threads), and every result below comes from that one build. The RTL is that of
commit 1d7bbba, the outline that of the RTL freeze, and the final DEF is byte-identical
to the one of the closure run (sha256 5589bf66...4eae).

Commands and run times
----------------------

============================================================================ ========= ======
Command                                                                      Time      Result
============================================================================ ========= ======
``make THREADS=8 signoff``                                                   26.6 min  exit 0
``signoff run signoff/srch.toml -j 8 --release --out build/signoff/release`` 22.3 min  exit 0
``make THREADS=8 handoff``                                                   1.5 min   exit 0
============================================================================ ========= ======

The first two ran beside the two deck runs of the last section, on the same machine.

``make signoff``: the whole sign-off, then the own checks and equivalence on the same
final layout::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   spread 0.643 ns, limit 1.628 ns (20% of 8.138 ns)
   stage_report: pass
   fanout: 530 registers drive into u_corr_array, 0 above 32 sink pins
   max 1.421 ns, min 0.918 ns, skew 0.503 ns, limit 2.7 ns
   insertion_delay: pass
   scan_order: every chain follows build/flow/scan_chains.txt
   scan_shift: every chain shifts its pattern through in exactly its length
   reset: s_fe_tready 1, m_dsp_tvalid 0, m_dsp_tlast 0, known at every check in and after reset
   clock_gating: pass, 96.37% of 6466 flops behind a clock gate

Both steps of the equivalence check proved the netlists equal (exit status 0).

The release run, on the layout that ``make signoff`` built (``report.json``: verdict
PASS, release true, nothing left unrun)::

   PASS  mutants      2 of 2 items passed, 1207 s
   PASS  drc          3 of 3 items passed, 1331 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff``::

   handoff: srch.lef reads back with the layout's antenna figures on every signal pin (39 gate, 52 diffusion areas), none on VDD/VSS
   handoff: srch_func_fast_1p32V_m40C.lib reads back, 92 ports, 51 outputs, 51 with a clock-to-output arc
   handoff: srch_shift_fast_1p32V_m40C.lib reads back, 92 ports, 51 outputs, 51 with a clock-to-output arc
   handoff: srch_fast_1p32V_m40C.spef reads back, 40045 nets, 258.476 pF in all (unit 0.88 pF), 16 unloaded drivers without parasitics

The other four views and two SPEFs read back in the same way.

Targets
-------

================================= ==================== ==========================================
Target                            Limit                Release build
================================= ==================== ==========================================
clock ``clk_core``, slow corner   8.138 ns             setup +0.682 ns, extracted, 5% derates
hold, slow and fast corners       >= 0 with 0.05 ns    +0.301 ns slow, +0.073 ns fast
input / output delay              3.0 / 4.1, 4.1 ns    met; port skew 0.054 ns
clock insertion delay             <= 2.7 ns            flops 1.329 to 1.421 ns, mean 1.379 ns;
                                                       SRAM clock pins 0.918 to 1.255 ns
modes                             func, shift          shift setup +36.98 ns slow, hold +0.077 ns
                                                       fast
full scan                         16 chains            404 and 405 flops, in stitched order,
                                                       shifting through the final netlist
clock gating                      throughout           96.37% of 6,466 flops behind 147 gates
outline                           1.5:1, 54%, frozen   die 2,264,241 um2 within the locked goal,
                                                       54.00% at the start, 61.6% final
pins, layers                      by edge, Metal1-5    floorplan check passes in CI; nothing on
                                                       TopMetal2
static IR drop                    <= 3% per rail       0.10% on VDD, 0.08% on VSS
DRC, LVS                          clean                0 markers (main rules), LVS clean
throughput ``cell_cycles``        <= 1,200             1,169
energy latency                    <= 9 cycles          2 cycles, records equal to the model's on
                                                       the RTL and on the synthesized and final
                                                       netlists (bench and gatesim, 22 runs)
stage spread                      <= 1.63 ns           0.643 ns
broadcast fanout                  <= 32 sink pins      32 at most, 530 registers
standard cells                    about 31,000         31,669 logic cells, 33,258 in all
power on the workload             \-                   37.17 mW at the typical corner
coverage, mutants                 90%; 85% and 70%     100% lines, 99.6% branches; 30 of 30 and
                                                       20 of 20 mutants caught
================================= ==================== ==========================================

Hand-off views
--------------

``make handoff`` wrote these into ``build/handoff/``. The GDS holds the stream writer's
date, so its sum changes with every build.

================================== ================================================================
File                               sha256
================================== ================================================================
``srch.gds``                       becb380756d7e08bde0c382061cb25dd48bb644b02af5e4c3e46c21c4ed534a4
``srch.lef``                       c4ee20cb8b0cb5078e5ac53c2051680fd867e0684d5a151f0cde31b2bfd2c265
``srch.v``                         aea87cfdaf6064fb9d417534117a9703af605b03aae080d600efeff352422a59
``srch_fill.v``                    ce8967e1738a67d09ebab6d520abf32a611827ab9b8356e02ffbcb823878f50f
``srch_slow_1p08V_125C.spef``      118fde1df27c2b489070306ee4a00fab77764e85dd89d9ad5aad9b2a8d146a7d
``srch_typ_1p20V_25C.spef``        e3ea8401d18e9c4c00fdd14b5cf8f6658de492a1f869af585a685a1f4a722463
``srch_fast_1p32V_m40C.spef``      3d1e30bd38d923a3275eb4894b47a3cb436f836a29506e82f9998fc620b8be83
``srch_func_slow_1p08V_125C.lib``  7a9b202791318ac51f526152a2e4dbb0bbb35ce99642b9fb17e5c5734567c8d8
``srch_func_typ_1p20V_25C.lib``    8807a0d087a468baf05f7e257f4fe7ac55b5f49a7ed6334666282860d60cd452
``srch_func_fast_1p32V_m40C.lib``  207b63af9e2a83ace55cb811028acab24d922e47be70fb1aabf27d14d5af1ca8
``srch_shift_slow_1p08V_125C.lib`` 07bdf551323f23c5cf1b0518ab6325a03231a916b0c2df67d95f1853af4c8b5d
``srch_shift_typ_1p20V_25C.lib``   b62485d115b9f5450d3a8fe10da64640a4b16be44676133cc0b7c64d022abb94
``srch_shift_fast_1p32V_m40C.lib`` 2fc8d6cb50ae6943013e75ef480355e0cffeaf99f45636a240550adf99926b15
``srch_func.sdc``                  10757973f292b2635b5091319737b81b56848ee791c97316c93c76f21eae049c
``srch_shift.sdc``                 47bc8f30eccec66489efaad410ea0af8a3bb025a496456814ea7209e1e36086a
``stage_report.rpt``               98b3e8d100e3ba1cf62a0f5427b563216298a1f40d244e751381021b801bcc0c
``fanout_report.rpt``              a0a9a6722926985d3b5b518783a0acdb7942bd89d6c7fad094e3255c869f0377
================================== ================================================================

Not in the sign-off
-------------------

The release run leaves out the kit's extra DRC rules, as the sign-off command does for
a release of over 10,000 cells, and no density check was run. Both deck runs below were
made by hand on a copy of this build's GDS, beside the release build, and are not part
of ``make signoff``:

- The stricter antenna deck of the sign-off command's closing notes (the kit's antenna
  deck with the diode credit counted only for a diode on the gate's own net), in
  KLayout: 0 markers, in 17 minutes.
- The sign-off command's DRC check with the extra rules switched on, from a scratch copy
  of the configuration (``--only drc``): ``PASS  drc  3 of 3 items passed, 7147 s``, 862
  KLayout rules and 0 markers, in 119 minutes, most of them on one core. It is the
  same result as the first such run, on the same final DEF (record of the RTL
  revision).

CI (``.ci/run`` on a clean clone with an empty home) passed on the release commit in 19
minutes. The commits after it change only the records and the documents.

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
