Power analysis of release 2.0
=============================

Release 2.0 draws 36.397 mW on the bench's workload at the typical corner (1.20 V, 25 C),
about 25.29 uJ over the workload's 694.78 us (85,375 cycles at 122.88 MHz). This record
breaks that figure down by unit and by class, gives for each clock gate and SRAM the share
of the workload's cycles in which it works, and bounds the saving of each candidate change
from these figures. Release 2.1 must draw at most 32.76 mW, 3.64 mW less.

The figures come from ``make power-analysis-2.0`` on release 2.0's final layout (final DEF
65b68ae3...0a05, built from commit 71fa5ba's checkout, equal to the release build's). It
runs three steps:

* the sign-off command's power check alone (``signoff run signoff/srch_compact.toml
  --only power``), whose per-instance table ``power/instances.tsv`` gives each cell's
  internal, switching and leakage power on the workload, with extracted parasitics, at
  the typical corner, and whose activity file gives each pin's toggle rate;
* ``scripts/enable_share.sh``, the bench's workload on release 2.0's RTL in the
  simulator, with every register starting at zero as in the sign-off command's runs, and
  a counting model in place of the clock gate wrapper (``scripts/enable_share_gate.sv``)
  that counts the clock edges that each gate passes, by phase, while the top
  (``scripts/enable_share_tb.sv``) counts each SRAM's read, write and idle edges;
* ``scripts/power_analysis.py``, which sorts every instance into a unit and a class.

The run gave the same workload as the sign-off bench: 85,375 cycles, ``cell_cycles``
1,169, 64 records, BENCH PASS.

How instances are sorted
------------------------

A unit is the top-level instance in the cell's name (``u_delay_line``, ``u_corr_array``
and so on). Synthesis flattens the design, so gates that carry no unit in their name go
to the unit of the nearest register or SRAM whose inputs they feed, found by a breadth
first search backwards from every named cell. 959 cells (buffers and inverters of the
scan enable tree, port buffers and the like) feed nothing named and are counted as
"other"; together they draw 0.124 mW. Every cell on a path from ``clk_core`` to a clock
pin is a clock cell: the clock gates and the buffers that the tree builder placed below
them go to the gate's unit, and the buffers above every gate, which also reach the free
flops and the SRAMs, to "clock root".

A register's power is split into its clock pin and its data. The clock pin's part is the
pin's toggle rate from the activity file times the mean internal energy of the CLK pin
over its power states in the typical Liberty (0.0215 pJ a cycle for sg13g2_sdfrbpq_1),
and the rest (D, Q and the output net's switching) is register data. This split is an
estimate from the Liberty tables, not a separate figure of the sign-off command, and the
classes add up to the sign-off figure exactly.

Power by unit and class
-----------------------

All figures in mW.

==================== ============ ============ ======== ===== ===== ======
Unit                 Clock cells  Register     Register Logic SRAM  Total
                                  clock pins   data
==================== ============ ============ ======== ===== ===== ======
capture              0.038        0.036        0.063    0.038 0     0.175
snapshot             0.180        0.166        0.592    0.003 7.659 8.601
code generator       0.312        0.278        0.632    0.189 0     1.411
delay line           1.638        1.557        4.154    0.156 0     7.505
correlator array     2.867        2.260        3.589    5.458 0     14.174
energy and filter    0.238        0.279        0.477    0.165 0.254 1.413
Ec/Io and ranking    0.066        0.008        0.013    0.004 0     0.091
parser and sequencer 0.080        0.319        0.433    0.148 0     0.980
output               0.002        0.008        0.008    0.002 0     0.020
spares               0            0            0        0     0     0.000
clock root           1.902        0            0        0     0     1.902
other                0            0            0        0.124 0     0.124
total                7.322        4.913        9.963    6.286 7.913 36.397
==================== ============ ============ ======== ===== ===== ======

The clock column equals the sign-off command's ``clock_power_mw`` (7.322 mW) and the
SRAM column its ``macro_power_mw`` (7.913 mW). Registers (14.876 mW) and logic
(6.286 mW) add up to its sequential and combinational figures. The spare cells have
their inputs tied and draw leakage alone.

Phases of the workload
----------------------

The workload is two wakes of 32 cells with no waiting between them. Capture runs from
``capture_start`` to ``capture_done``, measure from there to the wake's first record,
and report from that record to the accepted TLAST. Configure is the rest, the packets
before each slot.

========= ====== =====
Phase     Cycles Share
========= ====== =====
configure 173    0.2%
capture   10,240 12.0%
measure   74,900 87.7%
report    62     0.1%
========= ====== =====

Clock gates
-----------

The 150 gates fall into groups whose members pass the same number of edges. Each row
gives the edges that one gate of the group passes in each phase (configure, capture,
measure, report), its share of the workload's cycles, the flops below one gate, the power
of all the group's flops, and that of all its gates with the clock buffers below them.

============================================= ===== ================== ===== ======== ======== ========
Gates                                         Count Edges by phase     Share Flops    Flops mW Gates mW
============================================= ===== ================== ===== ======== ======== ========
``u_delay_line.g_group[*].u_group_gate``      9     0, 0, 74,304, 0    87.0% 64       4.708    1.369
``u_delay_line.u_word_gate``                  1     0, 0, 74,304, 0    87.0% 66       0.508    0.142
``u_delay_line.u_previous_gate``              1     0, 0, 74,304, 0    87.0% 64       0.491    0.127
``u_corr_array.g_corr[*].u_corr.u_acc_gate``  24    0, 0, 73,728, 0    86.4% 36       4.524    2.408
``u_corr_array.g_corr[*].u_corr.u_dump_gate`` 24    0, 0, 13,824, 0    16.2% 36       1.286    0.456
``u_codegen.u_run_gate``                      1     0, 0, 73,728, 0    86.4% 120      0.825    0.303
``u_energy.u_gate_ring``                      1     0, 0, 13,824, 0    16.2% 576      0.638    0.182
``u_energy.u_gate_e0``                        1     0, 0, 13,824, 0    16.2% 63       0.075    0.043
``u_snapshot.g_bank[1].u_gate_data``          1     0, 0, 32,768, 0    38.4% 64       0.379    0.077
``u_snapshot.g_bank[0].u_gate_data``          1     0, 0, 28,804, 0    33.7% 64       0.207    0.071
``u_snapshot.g_bank[2].u_gate_data``          1     0, 0, 12,732, 0    14.9% 64       0.128    0.032
``u_parser.u_gate_word``                      1     136, 10,238, 0, 0  12.2% 16       0.054    0.009
``u_capture.u_gate_lane``                     1     0, 10,240, 0, 0    12.0% 48       0.033    0.017
``u_capture.u_gate_sum``                      1     2, 10,240, 0, 0    12.0% 28       0.024    0.010
``u_capture.u_gate_wdata``                    1     0, 2,560, 0, 0     3.0%  64       0.023    0.007
``u_capture.u_gate_word``                     1     2, 2,558, 2, 0     3.0%  11       0.002    0.004
``u_codegen.u_engine_gate``                   1     0, 0, 1,088, 0     1.3%  108      0.048    0.005
``u_energy.u_gate_e1``                        1     0, 0, 1,536, 0     1.8%  73       0.009    0.007
``u_energy.u_gate_written``                   1     0, 0, 1,536, 0     1.8%  29       0.008    0.004
``u_energy.u_gate_peak``                      1     0, 0, 296, 0       0.3%  29       0.001    0.002
``u_corr_array.u_tag_gate``                   1     0, 0, 576, 0       0.7%  25       0.001    0.002
``u_rank.g_entry[*].u_gate``                  32    0, 0, 11 to 68, 60 0.1%  29       0.001    0.064
``u_rank.u_gate_valid``                       1     0, 2, 68, 60       0.2%  32       0.002    0.002
``u_parser.g_slot[*].u_gate_slot``            32    3, 0, 0, 0         0.0%  38       0.012    0.064
sequencer, parser, code, Ec/Io, output        10    at most 64 each    0.1%  15 to 64 0.016    0.020
============================================= ===== ================== ===== ======== ======== ========

The rank list's gates pass 11 to 68 edges in measure, one per insertion that reaches
their entry, and 60 in report. The parser's slot gates pass three edges, one per
cell-list packet. 160 flops stay on the free clock (0.861 mW): the ``u_seq.dump_q``
broadcast copies (55 flops, 0.317 mW), counters, strobes and valid bits, each with its
reason in the clock gating check. The 34 spare flops' clocks are tied.

In measure, every gate of the data path is enabled exactly when its registers take new
data: the delay line and the accumulators on each replay cycle, the dump chain and the
energy entry register on the 24 cycles of each drain, the ring on each entry. The
enables are exact, so no saving comes from tuning them. What the figures show instead
are registers that take new data without it being used.

SRAMs
-----

Edges of ``A_CLK`` in each phase (configure, capture, measure, report). An idle edge finds
``A_MEN`` low. The wrappers tie ``A_REN`` to the inverse of ``A_WEN``, so every idle edge
outside a write finds the read enable high, which the typical Liberty charges 0.354 pJ
(0 with it low). A read costs 68.90 pJ and a write 80.02 pJ on the 512x64 macro.

========= ====================== ================== ============================= ============== ======
SRAM      Reads                  Writes             Idle, read enable high        Idle, low      mW
========= ====================== ================== ============================= ============== ======
u_snap0   0, 0, 28,804, 0        0, 1,024, 0, 0     173, 7,682, 46,094, 62        0, 1,534, 2, 0 \-
u_snap1   0, 0, 32,768, 0        0, 1,024, 0, 0     173, 7,682, 42,130, 62        0, 1,534, 2, 0 \-
u_snap2   0, 0, 12,732, 0        0, 510, 2, 0       173, 7,682, 62,166, 62        0, 2,048, 0, 0 \-
u_prof0   0, 0, 768, 0           0, 0, 768, 0       173, 10,240, 73,364, 62       0              \-
u_prof1   0, 0, 768, 0           0, 0, 768, 0       173, 10,240, 73,364, 62       0              \-
========= ====================== ================== ============================= ============== ======

Share of cycles accessed: u_snap0 35.0%, u_snap1 39.6%, u_snap2 15.5%, u_prof0 and
u_prof1 1.8% each. The snapshot reads are the replay itself (74,304 words, one a replay
cycle) and draw about 7.37 mW of the 7.66 mW. Every word replayed is used, so the
function fixes them. The idle edges with the read enable high add up to 341,819, which at
0.354 pJ is 0.174 mW.

Candidates and their bounds
---------------------------

Each bound is the power that the change can remove at most, from the figures above. A
change that removes registers also removes their share of the clock buffers. A change
that adds clock gates adds about 3 uW of gate power each, and sinks to the clock root.

=== ================================================================ ========= ==========================================
#   Candidate                                                        Bound mW  From
=== ================================================================ ========= ==========================================
1   delay line groups 7 and 8, which no correlator reads at          1.222     their flops (0.963) and gates and buffers
    ``NUM_CORR`` = 24                                                          (0.259); the reads move two cycles later
2   delay line input register ``word_q``, which copies the           0.650     its flops (0.508) and gate and buffers
    snapshot's read data register; the aligner takes the replayed              (0.142); the reads move one more cycle
    word as it leaves the snapshot
3   non-coherent ring written in place: one entry clocked per        0.690     ring flops (0.638) and buffers (0.182),
    energy entry instead of all 576 flops, read ahead into the                 less about 0.05 for the read-ahead
    entry register                                                             register and 0.08 for 24 gates
4   dump chain: a stage is clocked only while the stage below it     0.834     47.9% of the chain's flops and gates
    still holds a sum of the dump                                              (1.742); stage d takes d + 1 of 24 edges
5   SRAM read enable asserted only in cycles that read               0.174     the idle edges with the read enable high
6   filter operands held between ninth-symbol entries: E in a        0.10      the energy unit's logic (0.165) that the
    register loaded on the ninth symbol, not the ring's tail                   ring's tail drives on every entry
7   clock tree with smaller buffers below the gates                  1.1       half the internal power of the 497 buf_8
                                                                               and 151 buf_16 below gates (2.263)
8   cells larger than their timing needs, downsized after routing    0.3       a third of the non-clock buffers above
                                                                               size 1 (1.026)
9   dump strobe ``u_seq.dump_q`` and its 54 copies clocked only in   0.31      their flops (0.317), which change in 2 of
    the cycles where the strobe changes                                        128 measure cycles, less a gate
=== ================================================================ ========= ==========================================

The bounds add up to 5.4 mW against the 3.64 mW that the goal needs, and the RTL changes
1 to 6 and 9 to 3.98 mW. The plan is to make changes 1, 2, 3, 4, 6 and 9 in the RTL, measure
change 5 on a trial layout, take the clock tree's buffers from a trial of the tree
builder's settings, and leave downsizing to a stage on the routed database if the
figure still misses.

Some loads are left alone. The correlator array's accumulators and logic (about
12 mW) add two chips a cycle into every correlator, which is the function; the code
generator's run gate clocks the scrambling code's 72 running state flops and the chip
outputs on every replay cycle, which the chips need; the snapshot reads are the replay.
The other free-clock flops are counters, strobes and valid bits that change in most
measure cycles, so a gate would save at most the capture phase's 12% of their 0.54 mW.

Clock arrival of release 2.0
----------------------------

Release 2.0's mean clock arrival at the flops is 1.522 ns at the slow corner, 0.155 ns
later than release 1.1's 1.367 ns (sign-off's figures of the release builds). The clock
tree is a power class here, and release 2.1 must keep release 2.0's arrival within
0.1 ns, so its cause was traced on the two final layouts.
A scratch script, not kept in the repository, walked both trees from ``clk_core`` on
release 1.1's and release 2.0's final layouts, with the slow corner's parasitics that
their ECO stages extracted with sign-off's rules, and read each stage's arrival, load and
net capacitance. Its mean arrival at the flops, without the late derate, is 1.375 ns for
1.1 and 1.526 ns for 2.0, within 8 ps of sign-off's figures. Each level's row below is
the mean over the 6,466 flops of the stage's input wire and cell delay, so the rows add
up to the mean.

======================= ============ ============= ================ ============== =======
Level                   Buffers      Wire um       Wire cap fF      Delay ns       Change
                        1.1 / 2.0    1.1 / 2.0     1.1 / 2.0        1.1 / 2.0      ns
======================= ============ ============= ================ ============== =======
port net and root       1 / 1        575 / 856     59 / 100         0.185 / 0.226  +0.041
first branch            1 / 1        896 / 1,518   98 / 166         0.155 / 0.197  +0.042
level 3                 3 / 4        2,451 / 2,896 289 / 354        0.179 / 0.214  +0.036
levels 4 and 5          68 / 86      19,984 /      2,499 / 3,753    0.320 / 0.343  +0.023
                                     29,447
levels 6 and 7          1,291 /      151,939 /     20,686 / 22,153  0.307 / 0.305  -0.001
                        1,293        161,305
levels 8 and 9          89 / 142     8,638 / 8,879 1,085 / 1,246    0.007 / 0.019  +0.012
clock gates             150 / 150    2,468 / 2,542 396 / 419        0.220 / 0.219  -0.001
======================= ============ ============= ================ ============== =======

Nearly all of the 0.151 ns lies above the clock gates (+0.135 ns), and every unit's mean
moves by 0.13 to 0.17 ns, so the cause is common to the whole tree:

* The top of release 2.0's tree is longer. Its root buffer stands 153 um from the
  ``clk_core`` pin (17 um in 1.1), so the port's net is 166 um long, and its first branch
  point lies 250 um east of the die centre (60 um in 1.1), 807 um of wire from the pin
  against 562 um, although 2.0's flops lie 60 um nearer the pin on average. The root net,
  the first branch (1,518 um and 166 fF against 896 um and 98 fF) and the third level
  then add 0.12 ns.
* The 576 ring flops and the 160 flops on the free clock get one buffer stage more than
  in 1.1 (+0.012 ns over all flops).

The tree builder's input differs in two ways, the outline and placement and the via
resistances with which the derivative's flow times. Rebuilding the trees from the two
placed databases with the other release's via resistances (placement estimates, before
the SRAM delay buffers and repair) moved 2.0's mean from 1.597 to 1.559 ns, so the
technology LEF's cut resistances account for about 0.04 ns and the floorplan and
placement for the rest. The tree builder's reasons for lifting the root buffer off the
pin were not examined. Release 2.0 also carries 11% more clock wire than 1.1
(207,443 against 186,950 um, 28.19 against 25.11 pF), mostly at the levels just above the
clock gates, which costs little delay but adds clock power.
