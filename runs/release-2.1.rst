Release 2.1
===========

Release 2.1 of ``srch`` is commit b738d54, the power recovery ``srch_lp``: release 2.0's
design with a second RTL patch and its own clock tree settings, laid out afresh by the
flow's stages in release 2.0's outline, with release 2.0's macro arrangement, pin
positions and spare grid. It was built once from a clean export of that commit, without
git history (``git archive``, an empty build folder that was a link to a scratch folder,
eight threads for synthesis and layout), and every result below comes from that one
build unless a line says otherwise. The same build rebuilt releases 1.0, 1.1 and 2.0 byte
for byte. Its ``make signoff`` did not give four SIGNOFF PASS verdicts, so the sign-off
schedule was fixed and a second release build, of commit 38f7012, followed (Second
release build).

This record is of release 2.1's power recovery layout, whose final DEF below stays as
released. Two faults that it shares with every earlier release, an Ec/Io 8 units (3 dB)
low and both ports reopened by a one-edge reset, were found later, and release 2.1 is
delivered with an engineering change on this layout that mends them (record: Release
2.1, engineering change).

============ ====================================================================
Release      Final DEF, sha256
============ ====================================================================
1.0          5589bf66a1cb2697a0142056b108dc9a72e04bd505a981ac7b663e3463dc4eae
1.1          1318985f7d26d6b2065166f25af0c851027b9f60dfc0cd7118bec2d146935ca2
2.0          65b68ae335fe29b3e87b7267de8e21679b9970046348de8bfd8381ed228d0a05
2.1          65f78dbcd11c1a0c23fc1d5c19f4fee2acf620cc777ccf0f88f11a2fe455943b
============ ====================================================================

Commands and run times
----------------------

=================================================================================== ======== =========================================
Command                                                                             Time     Result
=================================================================================== ======== =========================================
``make signoff``                                                                    74.0 min exit 2: ``srch-eco`` failed its rtl check
``signoff run signoff/srch_lp.toml -j 3 --release --out build/signoff/release-2.1`` 50.8 min exit 0, PASS
``signoff run signoff/srch_eco.toml -j 3 --only rtl --out build/signoff-eco-rtl``   5.2 min  exit 0, PASS
``signoff run signoff/srch_eco.toml -j 4 --out build/signoff/srch-eco-alone``       38.8 min exit 0, PASS
``make handoff``                                                                    3.2 min  exit 0
=================================================================================== ======== =========================================

``make signoff`` built release 1.0 to GDS, release 1.1 from it and releases 2.0 and 2.1
from their patched RTL's synthesis, in about six minutes, then ran the four
configurations side by side at three threads each, then the checksums, the own checks and
equivalence on the four final layouts and release 2.0's placed-layout checks. The
release run started once release 2.1's GDS was written, beside the four, so the machine
ran fifteen sign-off threads for most of the hour, and the stricter antenna deck ran beside
them for 19 of those minutes. The two runs of ``srch_eco`` alone followed ``make
signoff``. ``make handoff-2.0``, ``handoff-1.1`` and ``handoff-1.0`` were not run in this
build; ``make handoff-2.0`` ran once on a working tree of commit 1a253d2 and passed. The
tables by unit and class below come from ``make power-analysis-2.0`` and ``make
power-analysis`` on a working tree whose final DEFs of releases 2.0 and 2.1 have the
checksums above.

Release 2.0 against release 2.1
-------------------------------

Release 2.0's figures are from its release build of commit cc52bc1, release 2.1's from
this build. Slack is at sign-off with 5% derates and the mode's uncertainties. Power is
on the bench's workload at the typical corner, whose run is the same in both: 85,375
cycles, ``workload_ns`` 694,781.75.

==================================== ========================== ==========================
Figure                               Release 2.0                Release 2.1
==================================== ========================== ==========================
workload power                       36.397 mW                  31.737 mW (-12.8%)
workload energy (``workload_energy`` 25,287.8 nJ                22,050.6 nJ
``_nj``)
clock / register / logic / SRAM      7.322 / 14.875 / 6.286 /   5.157 / 12.172 / 6.511 /
power                                7.913 mW                   7.898 mW
``func`` setup slow / typ / fast     +0.697 / +2.147 / +2.720   +0.698 / +2.084 / +2.663
``func`` hold slow / typ / fast      +0.269 / +0.168 / +0.079   +0.278 / +0.155 / +0.089
``shift`` setup slow / typ / fast    +32.35 / +35.25 / +36.92   +32.41 / +35.36 / +37.04
``shift`` hold slow / typ / fast     +0.314 / +0.168 / +0.079   +0.278 / +0.155 / +0.089
mean clock arrival, slow / typ /     1.522 / 0.978 / 0.662 ns   1.551 / 0.962 / 0.623 ns
fast (sign-off)
mean arrival in the insertion delay  1.602 / 1.029 / 0.697 ns   1.634 / 1.013 / 0.656 ns
check, late derate                                              (+0.032 / -0.016 / -0.041)
flops' insertion, slow, late derate  1.533 to 1.659 ns          1.531 to 1.709 ns
SRAM clock pins lead the flops'      0.05 to 0.37 ns            0.13 to 0.42 ns
mean, slow
clock skew (sign-off) / port skew    0.117 / 0.053 ns           0.166 / 0.075 ns
stage spread, energy path            0.169 ns                   0.876 ns
clock gates / gated flops            150 / 97.53% of 6,466      171 / 98.35% of 6,319
clock buffers                        1,523                      1,620
placed cells / cell area             40,171 / 747,781 um2       41,176 / 746,165 um2
final utilization                    72.8%                      72.7%
wirelength / vias                    1,961,287 um / 309,728     2,103,873 um / 321,552
wire capacitance, slow               313.6 pF                   343.9 pF
static IR drop, VDD                  0.08%                      0.09%
scan chains                          16 of 404 and 405 flops    16 of 394 and 395 flops
coverage, lines / branches           100% / 98.9%               100% / 98.9%
mutants, all / control               30/30, 20/20               30/30, 20/20
DRC (main rules) / LVS               0 markers / clean          0 markers / clean
``cell_cycles``, latency             1,169; 2 cycles            1,169; 2 cycles
==================================== ========================== ==========================

Release 2.1 draws 4.66 mW less, 12.8% below release 2.0 and 1.02 mW inside the goal of
32.76 mW. The clock tree gives 2.17 mW of it, the registers 2.70 mW, while logic rose by
0.23 mW and the SRAMs stayed within 0.02 mW, since the reads are the same 74,304 words
three edges later. Setup slack is the same within 1 ps, on the same path (the snapshot
read stage), and hold at the fast corner is 0.010 ns better. The mean clock arrival moved
by +0.029, -0.016 and -0.039 ns at the three corners (sign-off), within the 0.1 ns that
the release may move, and the SRAM clock pins still lead the flops' mean.

Two figures moved the other way. The wirelength is 7% longer and the wire capacitance
10% higher. The cause was not traced; release 2.1's netlist was placed against release
2.0's pin positions, which the pin placer had chosen for release 2.0's netlist, and its
clock tree has other buffers. The energy path's stage spread rose from 0.169 to 0.876 ns,
within its limit of 1.628 ns: E2 now starts from the E register at the filter
(``e1_energy_q``) and its slack rose from +1.008 to +1.731 ns, while E1 (+0.838 to +0.901
ns) and the read stage (+0.936 to +0.855 ns) stayed close (stage report on each final
layout's slow-corner extraction).

By unit and class
-----------------

Power in mW from ``make power-analysis-2.0`` and ``make power-analysis`` (the sign-off
command's power check with the per-instance table, and the workload with the enable
share counters; the power analysis record says how cells are sorted). Release 2.0's
classes are clock cells, register clock pins, register data, logic and SRAM.

==================== ======================================= =======================================
Unit                 Release 2.0                             Release 2.1
                     clock / pins / data / logic / SRAM      clock / pins / data / logic / SRAM
                     = total                                 = total
==================== ======================================= =======================================
capture              0.038 0.036 0.063 0.038 0 = 0.175       0.032 0.036 0.064 0.042 0 = 0.173
snapshot             0.180 0.166 0.592 0.003 7.659 = 8.601   0.164 0.166 0.603 0.020 7.658 = 8.611
code generator       0.312 0.278 0.632 0.189 0 = 1.411       0.320 0.279 0.628 0.179 0 = 1.406
delay line           1.638 1.557 4.154 0.156 0 = 7.505       1.013 1.128 3.119 0.186 0 = 5.446
correlator array     2.867 2.260 3.589 5.458 0 = 14.174      1.958 2.090 3.273 5.670 0 = 12.991
energy and filter    0.238 0.279 0.477 0.165 0.254 = 1.413   0.113 0.063 0.205 0.159 0.240 = 0.779
Ec/Io and ranking    0.066 0.008 0.013 0.004 0 = 0.091       0.065 0.008 0.013 0.004 0 = 0.091
parser and sequencer 0.080 0.319 0.433 0.148 0 = 0.980       0.086 0.182 0.299 0.139 0 = 0.706
output               0.002 0.008 0.008 0.002 0 = 0.020       0.002 0.008 0.009 0.002 0 = 0.020
clock root           1.902 = 1.902                           1.402 = 1.402
other                0.124 logic = 0.124                     0.112 logic = 0.112
total                7.322 4.913 9.963 6.286 7.913 = 36.397  5.157 3.960 8.212 6.511 7.898 = 31.737
==================== ======================================= =======================================

Against the analysis's bounds: the delay line fell by 2.06 mW (bound 1.87 mW for its two
changes, and its clock cells fell further with the tree's smaller buffers); the energy
unit by 0.63 mW (ring and operands, bound 0.79 mW); the correlator array by 1.18 mW (the
dump chain, bound 0.83 mW, and the tree); the parser and sequencer and the clock root by
0.77 mW together (the dump strobe's gate, bound 0.31 mW, and the tree). Logic rose by
0.21 mW in the correlator array and 0.02 mW in the snapshot, probably in the bank
multiplexer, which now drives the aligner across the die.

Worst paths at sign-off
-----------------------

From the sign-off command's timing reports of the ``func`` mode::

   setup, slow corner
   +0.698 u_snapshot.u_snap2.u_sram -> u_snapshot.g_bank[2].data_q[51]
   +0.703 u_snapshot.u_snap2.u_sram -> u_snapshot.g_bank[2].data_q[53]
   +0.709 u_snapshot.u_snap2.u_sram -> u_snapshot.g_bank[2].data_q[54]
   +0.711 u_snapshot.u_snap2.u_sram -> u_snapshot.g_bank[2].data_q[15]
   +0.712 u_snapshot.u_snap2.u_sram -> u_snapshot.g_bank[2].data_q[24]

   hold, fast corner
   +0.089 u_seq.code_step_q -> u_codegen.run_y_q[21]
   +0.097 scan_in[12] -> u_energy.g_ring[10].entry_q[11]
   +0.099 u_corr_array.g_corr[17].u_corr.acc_i_q[3] -> u_delay_line.g_group[4].group_q[26]
   +0.100 u_parser.named_q[27] -> u_parser.valid_q[26]
   +0.100 u_parser.g_slot[6].offset_q[3] -> u_parser.g_slot[7].offset_q[3]

The setup paths are the SRAM read stage, as in every release. The third hold path is a
scan path (an accumulator flop's output into the next flop's scan data pin), which the
``func`` mode times with ``scan_en`` held low as a path that is never taken.

Sign-off and own checks
-----------------------

``make signoff`` gave SIGNOFF PASS for ``srch``, ``srch_compact`` and ``srch_lp`` (30
checks each, record 16 of 16), and the three released final DEFs had their checksums.
Release 2.1's summary::

   PASS  drc          3 of 3 items passed, 2278 s
   PASS  power        3 of 3 items passed, 2830 s
   PASS  slack        39 of 39 items passed, 2865 s
   PASS  rtl          7 of 7 items passed, 3200 s
   PASS  mutants      2 of 2 items passed, 3324 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS srch_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the recorded run on the layout of ffce133 in every field but
the RTL simulation's run time. The release run of ``srch_lp`` (``--release``, beside the
four) passed with the same 30 checks and nothing open.

Release 1.1's configuration failed one check in that run::

   FAIL  rtl          4 of 6 items passed, 2863 s
           fail registers: 1752 of 6384 registers' next states differ from the RTL: u_corr_array.g_corr[0].u_corr.acc_i_q[0], ...
           note: 82 registers of the final netlist have no partner: u_codegen.chip_i_q[0]$_DFF_P__clone1, ...
           note: every difference comes through those registers: ...
   SIGNOFF FAIL srch-eco (not signed off): 30 passed; failed: rtl; not applicable: rebuilt, levels, faults

Release 1.1's RTL, synthesis and final netlist are byte for byte those of its own release
build and of release 2.0's, in which the same check passed. The check alone on the same
build (``signoff run signoff/srch_eco.toml --only rtl``, nothing else running) passed in
314 s::

   PASS  rtl          7 of 7 items passed, 314 s
           note: not a full proof: 197 of 20597 compare points rest on 20000 random cycles (u_energy.u_prof1.u_sram/A_DIN[0], ...)

The failing run was the fourth of five sign-off runs side by side, and the check paired
the 82 broadcast copies with their originals when it ran alone but not under that load.
A whole run of ``srch_eco`` alone on the same build, at four threads with nothing
else running, then gave SIGNOFF PASS with 31 checks and the record 16 of 16, the rtl check
7 of 7. So every configuration signed off on this build, but not all four in the one
``make signoff`` run. The next section gives the cause, and the section after it the
second release build.

The own checks and equivalence passed on the four final layouts, and release 2.0's
checks and cases on its placed layout passed at the end. Release 2.1's lines::

   spread 0.876 ns, limit 1.628 ns (20% of 8.138 ns)
   fanout: 531 registers drive into u_corr_array, 0 above 32 sink pins
   flops                                          6319      1.709      1.531   mean 1.634
   flops' mean 1.634 ns against the reference 1.602 ns, a move of +0.032 ns, limit 0.10 ns
   flops                                          6319      1.060      0.939   mean 1.013
   flops' mean 1.013 ns against the reference 1.029 ns, a move of -0.016 ns, limit 0.10 ns
   flops                                          6319      0.695      0.605   mean 0.656
   flops' mean 0.656 ns against the reference 0.697 ns, a move of -0.041 ns, limit 0.10 ns
   scan_shift: every chain shifts its pattern through in exactly its length
   reset: s_fe_tready 1, m_dsp_tvalid 0, m_dsp_tlast 0, known at every check in and after reset
   clock_gating: pass, 98.35% of 6319 flops behind a clock gate
   check-arrival-case: the check refused the moved arrival and the long SRAM leads

Both steps of equivalence proved release 2.1's final netlist equal to its patched RTL
(exit status 0). CI proves its placed netlist (``lp-equivalence``).

Mutants: 30 of 30 caught in the draw over all modules and 20 of 20 in control logic. The
command proved two mutants equivalent and replaced them, and set one aside by its rule
and redrew it: the dump chain's stage 1 shift condition stuck at 1, which only clocks a
drained stage again. Its extra loads never reach the head, since a stage that takes a
stale sum after its own drain is never shifted up again in that drain.

Cause of the failed rtl check
-----------------------------

The failing run's check folder was kept. The check reads the RTL, builds one compare
model of the RTL and the final netlist, and sweeps it with ABC. Its files give the time of
each step. In the failing run the RTL had been read by 01:13:50, and for the next 35.6
minutes the check wrote nothing. It then read the RTL a second time with another script
(``read_slang-optimised``, which optimizes the RTL before the compare), and swept the
model with a conflict limit of 100 where every passing run used 3,000::

   failing run: yosys-abc -s -c '&r abc.aig; &st; &fraig -x -C 100; &sat -a -z -C 100; ...'
   run alone:   yosys-abc -s -c '&r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000; ...'

The optimized model was a quarter of the size (``abc.aig`` 29,937 against 112,322
bytes), and with that budget the 82 broadcast copies stayed unpaired: ``points.txt`` lists
82 registers found only in the netlist, 1,752 unmatched registers behind them, and 71
registers and 46 SRAM inputs undecided. Every passing run took its first read straight to
the sweep. The time between the read and the sweep grew with the load on the run:

==================================================== ======== ====================== =========
Run of the rtl check (same netlist)                  Threads  Read to sweep          Result
==================================================== ======== ====================== =========
``--only rtl``, nothing else running                 3        1.3 min                pass
whole ``srch-eco`` run beside one run and a DRC run  7        7.5 min                pass
whole ``srch-eco`` run alone                         4        24.5 min               pass
whole run, one of five runs side by side             3        over 35.6 min, gave up fail
==================================================== ======== ====================== =========

The check therefore has a time budget for its first way of proof, and the sign-off
command's tools spend it while they share the run's threads with its other checks. Under
five runs it ran out, and the fallback cannot pair cloned registers. The kernel log since
the machine's start, which covers the run, shows no process killed for lack of memory,
and no tool crashed. The cause is the check's time-out under load, not memory, and not the
design or its netlist, which passed in every other run.

What the sign-off runs ask of the machine was measured afterwards with
``scripts/load_monitor.py``, which samples every process every 5 s and groups it by the
sign-off run that started it. Two runs and the kit's extra DRC rules ran side by side on
the build of b738d54, on a machine of 15 cores and 47 GB:

===================================== ======= ======== ========= ===== =========== ===========
Run                                   Threads Time     Busy core Mean  Peak cores, Peak memory
                                                       seconds   cores 5 s / 60 s
===================================== ======= ======== ========= ===== =========== ===========
``srch_lp``, whole run, PASS          3       47.8 min 6,636     2.4   5.0 / 4.7   8.8 GB
``srch-eco``, whole run, PASS         7       27.9 min 7,242     4.3   8.0 / 6.5   11.0 GB
extra DRC rules, stopped after 41 min 2       \-       \-        1.5   3.0 / 2.9   6.0 GB
===================================== ======= ======== ========= ===== =========== ===========

A run's tools take more cores than its thread count at their peaks: here up to 2.0 more
at three threads and 1.0 more at seven, and up to 4.0 more at six in the second release
build below. The timing tool ran 16 threads and used up to 5.0 cores in the seven-thread
run and 4.0 in the three-thread run; the C++ compile of the netlist simulation, ABC and KLayout each reached about 5
cores at seven threads. Five runs at three threads could therefore ask for about 25 cores
at their peaks, and up to about 44 GB, beside the stricter antenna deck. The run of
``srch-eco`` here used the configuration with ``patience = 2``, the run of ``srch_lp`` the
released one.

The fix is in ``make signoff``. Its four runs go two at a time at six pinned threads each,
``srch_lp`` and ``srch`` first (they took longest in the failing build, 55.4 and 54.6
minutes), then ``srch-eco`` and ``srch_compact``. In the second release build the two
runs together peaked at 13.5 cores over a minute and 20.9 GB. The checksums, the own checks and equivalence follow one after another, and a
sampler records the load. Every configuration also sets ``patience = 2``, which doubles
the time-out of each tool that the command starts, so that the rtl check has room on a
busy machine. No limit, netlist or input of the check changed. The release run starts
after ``make signoff``, and the extra DRC rules ran beside it, with their threads
counted.

Second release build
--------------------

Commit 38f7012 holds the new schedule and ``patience = 2`` (17f1527) and the check of
release 2.1's final DEF against its checksum (38f7012). It changes no RTL, flow script,
setting, limit or bench. It was built once from a clean export of that commit, without
git history, with an empty build folder that was a link to a scratch folder, an empty
home, and eight threads for synthesis and layout.

=================================================================================== ========== ================
Command                                                                             Time       Result
=================================================================================== ========== ================
``make signoff``                                                                    77.2 min   exit 0
``signoff run signoff/srch_lp.toml -j 6 --release --out build/signoff/release-2.1`` 30.3 min   exit 0, PASS
``make check-release-lp-case``                                                      4 s        exit 0, refused
``make wire-compare``, ``make clock-tree-trials``                                   14 s, 91 s exit 0
``signoff run`` of the extra DRC rules (two threads)                                104.1 min  exit 0, 0 markers
=================================================================================== ========== ================

``make signoff`` built the four releases in 4.9 minutes, ran the four configurations in
58.8 minutes, and took 13.6 minutes for the checksums, the own checks, equivalence and
release 2.0's placed-layout checks. The sampler's figures for each run:

================ ======== ======== ======================= =========== ===========
Configuration    Started  Time     Verdict                 Peak cores, Peak memory
                                                           5 s / 60 s
================ ======== ======== ======================= =========== ===========
``srch_lp``      04:34:58 28.3 min SIGNOFF PASS, 30 checks 9.3 / 6.9   9.3 GB
``srch``         04:34:58 27.6 min SIGNOFF PASS, 30 checks 10.0 / 8.8  9.4 GB
``srch-eco``     05:02:35 31.2 min SIGNOFF PASS, 31 checks 8.6 / 6.1   10.7 GB
``srch_compact`` 05:03:15 29.8 min SIGNOFF PASS, 30 checks 8.9 / 6.9   9.9 GB
================ ======== ======== ======================= =========== ===========

Over the whole target the machine averaged 7.7 busy cores. It peaked at 13.5 cores over a
minute and at 15.7 in one 5 s sample, in which every core was busy, and at 20.9 GB of
its 47 GB. A run at six threads took up to about four cores more than its threads for a
few seconds at a time (the timing tool up to 7.9 cores in ``srch_compact``, the C++
compile of the netlist simulation up to 5.0), so the schedule has no room for another
job beside it.

Every figure of the four runs equals that of the first release build but the RTL
simulation's run time, and the record check passed 16 of 16 in each. Release 1.1's rtl
check passed 7 of 7 at 1,530 s: it had read the RTL by 05:13:09 and swept the model from
05:19:59 with the conflict limit of 3,000. The four final DEFs had their released
checksums::

   signoff: build/flow/final.def is release 1.0's layout
   signoff: build/eco/final.def is release 1.1's layout
   signoff: build/compact/eco/final.def is release 2.0's layout
   signoff: build/lp/eco/final.def is release 2.1's layout

The own checks and equivalence passed on the four final layouts, with release 2.1's lines
as in the first build, and release 2.0's checks and cases on its placed layout passed.
``make handoff`` was not run in this build, so release 2.1's views are those of the first
build, whose final DEF is the same. ``make check-release-lp-case`` showed the checksum
check refusing release 2.1's final DEF with one cell moved by a site::

   signoff: build/lp/release_case/final.def is not release 2.1's layout
   check-release-lp-case: the check refused the moved cell

The release run started when ``make signoff`` had ended, on the same build at six
threads, with the kit's extra DRC rules beside it at two threads (Checks run by hand).
Together they peaked at 9.7 cores over a minute and 14.1 GB. It passed with the same 30
checks and nothing open::

   PASS  drc          3 of 3 items passed, 1508 s
   PASS  rtl          7 of 7 items passed, 1811 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS srch_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Wire length, release 2.0 against release 2.1
--------------------------------------------

``make wire-compare`` ran on this build's final layouts of releases 2.0 and 2.1. It takes
every routed net's length from the layout and its capacitance from the layout's final
extraction (the ECO stage's, with sign-off's rules), and groups the nets by class and by
unit. A net's unit is that of its driver: registers, clock gates and macros by name, logic
and buffers by the first named cell that they feed. The clock class holds the tree and
the gated clocks, broadcast the nets from outside the correlator array into it, delay
line the nets that the delay line drives, SRAM the nets at a macro pin, scan chain the
nets whose only loads are scan data pins, and scan enable those whose only loads are scan
enables. The script's totals (1.974 and 2.117 m) count the vias and so stand 0.6% above
the sign-off command's wire length (1.961 and 2.104 m).

============ ========= ========= ========= ======== ======== ======= =====
Class        2.0 um    2.1 um    Change    2.0 pF   2.1 pF   Change  Share
============ ========= ========= ========= ======== ======== ======= =====
other        1,426,896 1,545,936 +119,040  217.87   240.80   +22.93  83.0%
scan enable  88,327    118,275   +29,948   13.16    17.75    +4.60   20.9%
broadcast    81,267    88,044    +6,777    12.08    12.93    +0.84   4.7%
clock        209,737   216,469   +6,732    25.17    26.40    +1.23   4.7%
scan chain   10,512    10,062    -450      1.14     1.13     -0.02   -0.3%
SRAM         56,095    55,430    -665      6.64     6.56     -0.08   -0.5%
delay line   101,021   82,990    -18,031   14.45    12.03    -2.42   -12.6%
total        1,973,856 2,117,207 +143,351  290.51   317.59   +27.08  100%
============ ========= ========= ========= ======== ======== ======= =====

============= ========= ========= ======== ======== ======== ============ ============
Unit          2.0 um    2.1 um    Change   2.0      2.1      Register     Register
                                           cells    cells    spans, 2.0   spans, 2.1
============= ========= ========= ======== ======== ======== ============ ============
energy        202,923   266,450   +63,527  4,471    5,508    48,034       39,336
rank          227,682   282,151   +54,469  6,203    6,339    29,539       47,484
corr. array   454,267   476,745   +22,478  15,646   15,549   53,579       56,561
parser        210,830   221,667   +10,837  5,268    5,308    34,821       36,196
delay line    137,314   120,189   -17,125  1,517    1,222    81,873       70,753
============= ========= ========= ======== ======== ======== ============ ============

The register spans are the summed pin spans (half perimeters, um) of the nets that the
unit's registers drive, without their scan loads. The other units moved by less than
5,000 um each.

The router took no longer ways in release 2.1: routed wire stands 1.09 and 1.10 times the
nets' pin spans, and within 0.03 of release 2.0's ratio in every class. The extra wire
comes from nets whose pins lie farther apart, in three places:

- The energy unit, by design: the non-coherent sums written in place add 1,037 cells
  (write decode and the read-ahead multiplexer over 576 flops) and 63.5 mm, while the
  nets of its own registers span less than before.
- The ranking list, by placement: its RTL is release 2.0's and it has 2% more cells, and
  its cells stand as far from their centre as before (196 against 199 um on average),
  but the nets of its registers span 61% more, so the placer put connected registers of
  the list farther apart, beside an energy unit 1,037 cells larger. Why it did so was not
  traced further.
- The scan enable tree, by the scan stage: it is built from the first global placement,
  grouped by place, and release 2.1 has 887 buffers on it (832 buf_1, 55 buf_2) against
  release 2.0's 745 (562 buf_1 and 183 larger), with 30 mm more wire. The difference was
  not traced further.

The delay line without its two unread groups saves 18 mm. The 27.1 pF of extra wire
capacitance (9.3%) lies mostly in logic nets (22.9 pF) and the scan enable tree (4.6 pF),
which toggles only in shift, so it costs the workload little; the clock's 1.23 pF more
is inside the clock power that the record gives.

Hand-off views
--------------

In the first release build, ``make handoff`` wrote release 2.1's views into
``build/lp/handoff/`` and checked them in 3.2 minutes: every Liberty view and SPEF reads
back, and the stage and fanout reports of the final layout pass. The GDS holds the stream
writer's date and the stage report its run time, so their sums change with every build.

================================== ================================================================
File                               sha256
================================== ================================================================
``srch.gds``                       eece8fa929f3e5f78eb4db15b15cae55e354b331121f7ceb63abaff866d0d8b0
``srch.lef``                       0d8533d22efd9b323f25c60653b35f618176e3526a81f47b22c68b62df89dabb
``srch.v``                         79e1325d8805bae9495aa66160f874d5c03408ce9d3f3ca8c2603b71cf0242c5
``srch_fill.v``                    4e1319443e75d2b671b69e756bdf8386c866289d8eda83dd7f1bad9c9fda9fcd
``srch_slow_1p08V_125C.spef``      da79cb1edb6d055eea5a626333f68dec46420e98ad5cce643b358ccfd11a6de1
``srch_typ_1p20V_25C.spef``        f2c1035d00edfa5a825d0cc414567c5dbe5768c0ef976c5d5b535ccabed041c3
``srch_fast_1p32V_m40C.spef``      f7aae1efd585976a927f198cd93a38cbe43a51eb9e04266e7a760156d9546a38
``srch_func_slow_1p08V_125C.lib``  6f0c9730e22af8513cad13c96268a824cda9f850c24cf4522e865cbeefcf2323
``srch_func_typ_1p20V_25C.lib``    2f5246aec65639d610baed59cb75c1221fe6eb0d06e6ab851ba92dcd76cd0e02
``srch_func_fast_1p32V_m40C.lib``  85ec7d716eccce1f46f80b122a962764716cbd449f450b601c482b08ccd33b7f
``srch_shift_slow_1p08V_125C.lib`` c2afc9e454615a4bc68c60e40f5f8936f3bfc1c202ad9c59474fc906560bb52f
``srch_shift_typ_1p20V_25C.lib``   59e2d964c42d64546d82836859006ccee0388877653a63232f210bd3b07cd427
``srch_shift_fast_1p32V_m40C.lib`` cdb5d67afb228a4f34a8794302c7ddfaa397190ed62c9ed4e4effeb0d9b8ca04
``srch_func.sdc``                  58bb3e306109e5c3f7cf95f968bb4c62fac0d8ce2e89ab3e53f1a4d370c48ef6
``srch_shift.sdc``                 67e585ccbd98cc0173dad66e79762b41860efbde14f339bc3b30458929648118
``stage_report.rpt``               04cd6c0952e09fe15744ff72d573d2df449425873948d9727663541b4f9d4ffe
``fanout_report.rpt``              6c4c979098174c63cf11a30b35743cfa6a13cf3c66603397db0a76a2f26e134f
================================== ================================================================

The sessions that wrote the views report these worst slacks (ns)::

   func  slow setup +0.702 hold +0.277   typ setup +2.127 hold +0.154   fast setup +2.695 hold +0.076
   shift slow setup +32.637 hold +0.277  typ setup +35.503 hold +0.154  fast setup +37.126 hold +0.076

Checks run by hand
------------------

The stricter antenna deck of the sign-off command's closing notes ran on the first
build's GDS in 19.1 minutes and wrote no marker.

The kit's extra DRC rules ran on release 2.1's final GDS of the second release build
(sha256 5648b1872998056e6e6ead42117ea34ae857fd0888be4d565c01eddf5da5bede), with the sign-off
command's drc check alone from a scratch configuration that differs from
``signoff/srch_lp.toml`` only in its name and ``extra_rules = true``, at two threads
beside the release run. They took 104.1 minutes, up to 3.0 cores and 6.0 GB::

   PASS  drc          3 of 3 items passed, 6245 s
           note: density was not checked

The deck ran 862 rules and wrote no marker.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of commit 8146c47 with an empty home, CI=true and
nothing else set, in 14.1 minutes. The bench, coverage and mutant run on release 2.1's RTL
took 844 s in the background and set the time. The other steps took 642 s one after
another, among them release 2.1's synthesis and placement, its floorplan check with the
case of the moved clock pin, its scan checks and cases, its placement stage's two cases,
equivalence of its placed netlist (132 s) and its early run (57 s). An earlier run on
ecba398, before the pin positions were kept, took 14.0 minutes. Release 2.0's
placed-layout steps moved from CI into ``make signoff``, where they passed in this build.
The commits after 8146c47 change only documents and records.

It passed again on a clean clone of commit 38f7012, which holds the new sign-off
schedule, in 14.7 minutes, with the bench, coverage and mutant run at 883 s and the other
steps at 747 s one after another. That run ended before the second release build
started. On commit 30d7d8c, after the records of that build, it passed in 14.5 minutes
(871 s and 721 s).

Not checked
-----------

Density was not checked, in sign-off or by hand. The kit's extra DRC rules ran on release
2.1's GDS only by hand, as on the earlier releases, since ``make signoff`` leaves them out. The power recovery trials ran the flow only, and their
slack and arrival are the flow's estimates. The power split between register clock pins
and data is an estimate from the Liberty. The SRAM read enable was not changed, and its
0.174 mW stays (specification, SRAM read enable).
