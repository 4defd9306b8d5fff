Herford-SRCH specification
==========================

``srch`` is the idle-mode WCDMA intra-frequency measurement searcher of the 3G
industrial modem. On each DRX wake it captures one slot of 2,560 chips from the
front end, replays it once for each configured cell at two chips a cycle through a
bank of correlators, filters the delay profiles in SRAM, converts each cell's profile
peak to Ec/Io and sends the cells to the modem DSP as a ranked list. It is a flat hard
block on IHP SG13G2, clocked by ``clk_core`` at 122.88 MHz (8.138 ns) at the slow
corner (1.08 V, 125 C), with about 31,000 standard cells and five SRAM macros.

What is seen at the ports, the packet and record formats, the arithmetic of every
result and the exact cycle timing are given in the Herford-SRCH interface document.
This document gives the structure that produces them, the budgets, the floorplan and
the clocking.

Targets
-------

=========================================== =================================================
Target                                      Value
=========================================== =================================================
clock                                       ``clk_core``, 8.138 ns, the only functional clock
scan shift                                  50 ns on the same pin, 16 chains, full scan
setup and hold uncertainty                  0.25 ns and 0.05 ns, met at slow and fast corners
on-chip variation                           5% early and late, cells and nets
input delay                                 3.0 ns front-end stream, 4.1 ns DSP stream
output delay                                4.1 ns
clock insertion delay, slow corner          at most 2.7 ns to every flop and SRAM clock pin
outline                                     rectangle, 1.5:1, 54% starting utilization
                                            (64% in release 2.0)
routing                                     signals Metal1 to Metal5, grid Metal5 and TopMetal1,
                                            nothing on TopMetal2
static IR drop                              at most 3% of the supply on each rail
throughput                                  at most 1,200 cycles per cell (``cell_cycles``)
energy latency                              at most 9 cycles from entry to profile write
stage spread of the energy path             at most 20% of the period, 1.63 ns
broadcast fanout into the correlator array  at most 32 sink pins per register, through buffers
=========================================== =================================================

Units
-----

========================================== ===============================================================
Module                                     Function
========================================== ===============================================================
``srch_parser``                            input register, packet decode, cell table, error flag
``srch_capture``                           four samples per snapshot word, snapshot writes, slot power sum
``srch_snapshot``                          three snapshot SRAMs, read-data registers, bank multiplexer
``srch_seq``                               phases, cell loop, replay addresses, strobes and dump tags
``srch_codegen``                           scrambling code generator, jump engine, next-cell states
``srch_delay_line``                        word aligner and 36-sample delay line
``srch_corr_array``, ``srch_corr``         ``NUM_CORR`` correlators and their dump chain
``srch_energy``                            squares, non-coherent ring, profile filter, two profile SRAMs
``srch_ecio``                              leading-one log2, Ec/Io
``srch_rank``                              32-entry sorted list, one insertion a cycle
``srch_dsp_tx``                            record format and output register
``srch_sram_512x64``, ``srch_sram_512x32`` wrappers of the SRAM macros
``srch_clock_gate``, ``srch_reset_sync``   wrappers of the clock gate cell and the reset synchronizer
========================================== ===============================================================

The sizing parameter ``NUM_CORR`` sets the number of correlators, one per half-chip
offset of the search window. It may be 24 to 32, and was set after the first synthesis
to come nearest 31,000 cells: 36,456 logic cells at 32 and 31,606 at 24, so it is 24, a
search window of 12 chips.

Data path
---------

Capture packs four samples into each 64-bit snapshot word: sample 4m + j sits in bits
16j + 15 to 16j of word m, and word m lies in SRAM m / 512 at address m mod 512, so the
slot fills words 0 to 1,279. The same unit sums I^2 + Q^2 of every sample for Io.

Replay reads one word a cycle from one bank. A cell of window start w reads words
floor(w / 4) onwards, 1,161 of them, none above word 1,279. Each SRAM's read data is
registered at its pins, and the bank multiplexer follows that register. The aligner
joins the previous and the current word and selects four samples starting at
w mod 4. The delay line holds 36 samples and shifts by four a cycle. In accumulate
cycle k tap t holds sample w + 4k + t, and correlator d takes taps d and d + 2, which
belong to the cycle's two code chips.

The code generator produces the x and y sequences of TS 25.213 section 5.2.2 for the I
branch and, 131,072 chips later, for the Q branch, two chips a cycle. A jump engine
reaches chip offset i0 of code n = 16c by constant matrices A^(2^j), applied one a
cycle, while the previous cell is replayed, and keeps the chip-0 states of the code for
the reload at chip 38,400. When that boundary falls between the two chips of a cycle,
the second chip and the next state come from the chip-0 state and the chip-0 state
advanced by one.

Each correlator adds conj(c) r for both chips to 18-bit I and Q accumulators. At the
end of every 128 accumulate cycles (one symbol of 256 chips) the sums load the dump
registers and the accumulators restart in the same cycle. The dump registers form a
shift chain that delivers one coherent sum a cycle, highest offset first, to the
energy pipeline. Each dump latches a tag (slot, symbol, last symbol, k, fresh, code
number, last cell of the wake) that travels with its sums, since the sequencer has
moved to the next cell before the last dump of a cell drains. Everything after the
array uses only the tag.

Schedule
~~~~~~~~

Cells are replayed back to back in ascending slot order, one every 1,168 cycles. With R
the edge of a cell's first read:

======================================== ======================================
Step                                     Edge
======================================== ======================================
read i (0 to 1,160)                      R + i
read-data register                       R + i + 1
aligner register, group i - 1            R + i + 2
delay-line shift                         R + i + 3
accumulate cycle k (0 to 1,151)          R + k + 13
dump of symbol s (0 to 8)                D_s = R + 128s + 140
energy entry of chain position p         D_s + p + 1
profile write of position p, symbol 8    D_s + p + 3
last profile write of the cell, W        R + 1,166 + ``NUM_CORR``
peak register, Ec/Io, list insertion     W + 1, W + 2, W + 3
first record, after the last cell        W + 4
======================================== ======================================

A cell needs 1,161 reads and 7 cycles of turnaround. Its last dump drains while the
next cell fills its delay line, and the next dump comes 128 cycles later. At
``NUM_CORR`` = 24 and 32 cells the measure phase takes 31 x 1,168 + 1,191 = 37,399
cycles, or 1,169 a cell when rounded up, against the limit of 1,200.

Energy and filter pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

============ =====================================================================
Stage        Work
============ =====================================================================
E0           entry register: I, Q, offset and tag (``e0_*``); the profile address
             is issued at the same edge from the chain head's tag
E1           I^2, Q^2 and the ring value shifted left by 12 in one compressed sum,
             one carry-propagate add, 12 low bits dropped, saturation at 2^24 - 1
             (``e1_*``); the profile read data is registered beside it
             (``prof_rdata_q``)
E2           D = E - P', k forced to 1 where 2|D| > P', arithmetic shift, add,
             ending at the SRAM's data pins; written at the next edge
============ =====================================================================

Adding the ring value at bit 12 inside the sum is exact, since it has no bits below
bit 12. The non-coherent sums are a ring of ``NUM_CORR`` 24-bit registers that rotates
once per entry, so no read multiplexer is needed, and symbol 0 starts from zero. The
profile is read and written only on the ninth symbol. The latency from entry to write
is 2 cycles, against the limit of 9.

The three stages of this path are E1, the profile read, and E2. The read stage ends at
the read-data register: 8.138 - 0.25 (uncertainty) - 0.31 (setup) - 6.79 (derated
clock to output) = 0.79 ns of slack, or up to 1.29 ns where the SRAM clock pins lead
the flops by 0.5 ns. The spread between stages must stay within 1.63 ns, so E1 and E2
are each planned at about 6 ns of logic, with 1.5 to 2 ns of slack.

Reads and writes share each profile SRAM's single port without arbitration. With D
cycles between the read and the write of an entry, and 2^m the largest power of two
that divides D, offset bit m selects the SRAM. Here D = 2, so offsets 0 and 1 go to
``u_prof0``, 2 and 3 to ``u_prof1``, and so on, and the address is the slot and the
other four offset bits. This holds because the entries of a dump arrive on consecutive
cycles: at every edge the entry two places behind is written while the current entry,
whose offset bit 1 differs, is read from the other SRAM.

A slot that becomes valid, whose code number changes, whose timing entry carries the
restart bit, and every slot after reset, is fresh. Every profile read of a fresh slot's
ninth symbol returns 0 in place of the SRAM data, and the flag clears with the slot's
last profile write. On a first wake the forced k of 1 then gives P = E / 2. The restart
bit exists because the profile is indexed by offset from the window start: when the
window moves against the cell's timing, the stored entries belong to other delays, and
only the sender knows that the window has moved.

A capture that ends in a mismatch (a cut, overlong or empty slot) leaves snapshot words
that belong to an older slot. Its wake is still measured and reported with the error
flag, but the SRAM writes are held off (``e1_store_q``) and no fresh flag is cleared,
so the stored profiles and fresh flags stay as they were.

Ec/Io, ranking and report
~~~~~~~~~~~~~~~~~~~~~~~~~

The written P and its offset are registered at the write edge and the peak is updated
from that register a cycle later, since the write stage has no room for the compare.
Ec/Io is computed in one stage from the leading-one position and a 16-entry table on
the next four bits, for the peak and for the slot power sum, whose log is fixed for
the whole measure phase. Each result is inserted into the sorted list in one cycle:
every entry compares itself with the new one, and the list shifts below the insertion
point. In report the list shifts out one record per accepted transfer.

Memories
--------

======================================= ===================================== =========================
Instances                               Macro                                 Content
======================================= ===================================== =========================
``u_snap0``, ``u_snap1``, ``u_snap2``   RM_IHPSG13_1P_512x64_c2_bm_bist       snapshot words 0 to 1,279
``u_prof0``, ``u_prof1``                RM_IHPSG13_1P_512x32_c2_bm_bist       profile P, 32 slots x 32
                                                                              offsets, bits 23:0
======================================= ===================================== =========================

Read data is registered in the cycle after the read, in a register placed at the
macro's pins. The SRAMs' clock-to-output at the slow corner is about 6.5 ns, and 6.8 ns
with the 5% derate, so this is the tightest register path of the block. Their inputs
need up to 1.4 ns of hold at the slow corner. The bit masks are tied high, the BIST pins
low and A_DLY high. In ``scan_mode`` every memory enable is held low.

Each wrapper drives the read enable (A_REN) as the complement of the write enable, because
a write with A_REN high costs the energy of a read as well. A write must never drive the
read data: while the macro writes, A_DOUT keeps the last word read. With A_REN high the
macro would pass the written word through to A_DOUT. Nothing in the block uses the read
data of a write cycle, since the snapshot read registers load only after a read and the
profile read registers are refreshed by a read before each use, so a write-through is
not seen at the ports. The testbench therefore simulates both macros with its own model,
which behaves as the kit's model for the pins that the block uses and reports every write
with A_REN high as an error.

Clocking, reset and test
------------------------

``clk_core`` is the only clock. The register groups sit behind an ``srch_clock_gate``
(sg13g2_slgcp_1, test enable ``scan_en``), so that the correlators, delay line, dump
chain, energy pipeline, ring, cell table and list clock only when they work. The SRAM
clocks are not gated, since their enables serve.

The registers of the table below stay on the free clock. The reset synchronizer must
clock while the reset is asserted. Strobes, enables and valid bits are loaded every
cycle so that they fall again, and the snapshot read pipeline loads its bank and
alignment fields beside its valid bit. State machines and counters load every cycle
while their unit works, and a gate on one to four control bits would save little.

Release 1.0 also leaves three registers on the free clock that load only now and then:
the cell list membership ``named_q`` on cell list words, the rank valid bits on a wake
start, an insertion or a pop, and the snapshot word count once in four samples. Release
1.1 puts each of them behind a gate of its own, through ``srch_clock_gate``, as an
engineering change on release 1.0's layout (see Engineering change of release 1.1).
Each register's logic is unchanged, so its clock enable is the condition under which it
loads.

============================ ========================== ===============================================
Register                     Gate                       Enable
============================ ========================== ===============================================
``u_parser.named_q``         ``u_parser.u_gate_named``  ``list_end_q | cell_entry_q``
``u_rank.valid_q``           ``u_rank.u_gate_valid``    ``wake_start | entry_valid | rank_pop``
``u_capture.word_q``         ``u_capture.u_gate_word``  ``capture_start | write_q``
============================ ========================== ===============================================

The rank's ``report_q``, which shared an always block with ``valid_q``, stays on the free
clock, and so does the capture's ``write_q``.

================== ==================== ===== ==========================================================
Unit               Kind                 Flops Registers
================== ==================== ===== ==========================================================
``u_reset_sync``   reset synchronizer       4 ``stage1_q`` to ``stage4_q``
``u_parser``       strobe or valid bit      9 ``cell_entry_q``, ``filter_entry_q``, ``list_end_q``,
                                              ``timing_first_q``, ``timing_second_q``, ``sample_q``,
                                              ``slot_start_q``, ``slot_end_q``, ``framing_error_q``
``u_parser``       state or counter        17 ``state_q``, ``tready_q``, ``count_q``
``u_parser``       control bits             3 ``long_slot_q``, ``mismatch_q``, ``error_q``
``u_parser``       cell list membership    32 ``named_q`` (release 1.0 only)
``u_capture``      strobe or valid bit      1 ``write_q``
``u_capture``      state or counter         2 ``lane_q``
``u_capture``      snapshot word count     11 ``word_q`` (release 1.0 only)
``u_snapshot``     strobe or valid bit      2 ``read_q``, ``replay_valid_q``
``u_snapshot``     read pipeline field      8 ``read_bank_q``, ``read_align_q``, ``replay_bank_q``,
                                              ``replay_align_q``
``u_seq``          strobe or enable        62 ``wake_start_q``, ``report_empty_q``, ``code_prepare_q``,
                                              ``read_enable_q``, ``code_load_q``, ``code_step_q``,
                                              ``acc_en_q``, ``dump_q`` and its 54 copies
``u_seq``          state or counter        22 ``cycle_q``, ``read_word_q``
``u_seq``          control bits             7 ``running_q``, ``cell_active_q``, ``symbol_q``, ``last_q``
``u_codegen``      state or counter         4 ``bit_q``
``u_codegen``      control bits             1 ``busy_q``
``u_delay_line``   strobe or valid bit      1 ``word_valid_q``
``u_corr_array``   state or counter         5 ``head_offset_q``
``u_corr_array``   control bits             2 ``head_valid_q``, ``restart_q``
``u_energy``       strobe or valid bit      5 ``e0_valid_q``, ``e1_write_q``, ``e1_store_q``,
                                              ``written_valid_q``, ``peak_valid_q``
``u_ecio``         strobe or valid bit      1 ``entry_valid_q``
``u_rank``         control bits             1 ``report_q``
``u_rank``         rank valid bits         32 ``valid_q`` (release 1.0 only)
``u_dsp_tx``       strobe or valid bit      1 ``wake_done_q``
``u_dsp_tx``       control bits             2 ``tvalid_q``, ``first_q``
================== ==================== ===== ==========================================================

The clock gating check traces the clock pin of every flop and latch through the tree's
buffers and inverters to a gate or to ``clk_core``. It fails on a register on the free
clock that the table does not name, on a name in the table that matches no such
register, on a gate whose clock is not ``clk_core`` or whose test enable is not
``scan_en``, and on any clock pin that reaches neither. The three rows marked release
1.0 only apply to release 1.0's layout, since on release 1.1's they match no register.
Spare cells (instances named ``spare_*``) are left out and counted apart, and the gating
share is given over the functional flops. The gates and the placement's
register copies are in place before the tree is built, and the tree adds only buffers
and inverters, so the check gives the same result on the placed layout and CI runs it
there.

The clock enters on the south edge, in the gap of the south macro row. Insertion delay
at the slow corner must stay at or below 2.7 ns to every flop and SRAM clock pin, so
that the block balances with the front end and the finger blocks on the same clock,
and the plan is 2.4 ns. The SRAM clock pins may lead the flops by up to 0.5 ns to help
the read path. IHP's fanout limit of 8 binds the tree too.

The tree is built from the south pin with clusters of at most eight sinks within 120 um
and a sg13g2_buf_16 root: 1,449 buffers, a mean insertion delay of 1.38 ns at the slow
corner and a spread of about 0.1 ns over the flops on the revised RTL (1,556 buffers and
1.39 ns on the first implementation). Clusters of 60 um gave 2,432 buffers
and 1.71 ns, because they cut the gated register groups into small pieces. An SRAM clock
pin that leads the flops' mean by more than 0.45 ns gets delay buffers in front of it.

``rst_n`` is sampled by the two-flop synchronizer in ``srch_reset_sync`` for its
assertion and its release. The synchronizer's output closes the ports first, by the D
inputs of ``s_fe_tready`` and ``m_dsp_tvalid``, and two further flops assert the
asynchronous clear of every other register one edge later. The ports open again only
when stages 2, 3 and 4 are all high, once the clear has been released. After a low sample
at one edge only, stage 2 is high again at the edge where the clear begins, and a port
register that loaded 1 there would fall only when the clear reached it. An asynchronous clear that
reached the port registers directly could arrive before a clock edge at some of them
and after it at others, so that the DSP would take a half-cleared record, or the front
end a word while the parser was already cleared. Clock-to-output timing of the port
registers is checked by STA, while the arrival of an asynchronous clear at an output is
not. In ``scan_mode`` ``rst_n`` drives the clear directly. Full scan uses 16 chains of equal
length within one flop (404 and 405 flops), stitched by placement, and no chain ends on a
synchronizer's first stage. ``scan_en`` has its own tree of buffers, each driving at most
eight loads. The block holds no key or secret, so scan access is not restricted.

Floorplan
---------

The outline is a 1.5:1 rectangle, sized at RTL freeze for 54% starting utilization:
the synthesized cell area plus the five macros' area over the core area. The macros
take 3 x 150,102 + 2 x 79,721 = 609,749 um2. The synthesis of the frozen RTL (commit
96a6a7f, run "synthesis, NUM_CORR 24" of the runs table) gave 577,290 um2 of cells as the
floorplan stage counts them, so the core is 2.198 mm2, 1,817.28 x 1,209.60 um, inside a
die of 1,837.44 x 1,232.28 um (2,264,241 um2). The core's corner sits on the site, row and
track grids, 10.08 um from the die's west and east edges and 11.34 um from its south and
north edges. Scan flops, the clock tree and repair then add about 28% to the cell area,
for 61.5% final utilization.

The outline is frozen. The flow's settings hold the die and core as fixed numbers, and
the floorplan check refuses a layout or a setting with any other outline. A later
netlist is placed in the same outline, and the floorplan stage only reports its starting
utilization (54.00% for the revised RTL of commit 1d7bbba).

========================== ==========================================================
Region                     Content
========================== ==========================================================
north row                  ``u_snap0`` (west) and ``u_snap1``, orientation R0, pins
                           facing south
south row                  ``u_snap2`` (west), a gap for the south pins, then ``u_prof0``
                           and ``u_prof1`` (east), orientation MX, pins facing north
band, west                 input register, parser, cell table, capture
band, centre               delay line and correlator array in offset order, code
                           generator north of the array's middle
band, east                 energy pipeline at the profile SRAMs' pins, Ec/Io, ranking,
                           output register at the east pins
========================== ==========================================================

The south row is 784.48 + 2 x 416.64 = 1,617.8 um of macros. Every macro is placed one
20 um halo inside the core's edge and keeps a 20 um halo, so 79.5 um remain between the
halos for the 36 south pins. Between the rows the band is
1,209.6 - 2 x (20 + 191.34 + 20) = 746.9 um high. The macros' pin edges face the band,
where the read registers and the hold buffers sit. The SRAMs block
Metal1 to Metal4, so no signal crosses a macro row.

Pins: the front-end stream on the west edge, the DSP stream on the east edge, and the
clock, reset, scan enable, scan mode and the 32 scan pins on the south edge in the gap.

Power grid: Metal1 rails along the rows, Metal5 straps over the macros to reach their
Metal4 supply pins (VDD!, VDDARRAY!, VSS!), and TopMetal1 straps over the whole core,
which are the block's supply pins. Nothing is drawn on TopMetal2, which belongs to the
chip. Static IR drop must stay within 3% per rail. The block is a leaf of the chip's
grid, and the chip's own drop down to the TopMetal1 pins comes on top of it.

Broadcast nets
--------------

The code chips and the dump and accumulate strobes reach every correlator, and the
replay word feeds a delay line that spans the array. After global placement the flow
clones these registers by sink location, so that no register that broadcasts into the
array reaches more than 32 sink pins, counted through buffers. The stage and fanout
reports of the sign-off scripts hold both rules on the final database.

Engineering change of release 1.1
---------------------------------

Release 1.1 is made on release 1.0's routed database, without a rebuild. The RTL and
the scripts of release 1.0 stay as they are, so that make still builds release 1.0's
database exactly. The RTL change of the clock gating section is a patch that make
applies to a copy of the RTL, and the copy is synthesized again. A script then changes
the routed database:

- Each new gate's enable is copied, cell for cell, from the synthesized copy, between
  the same registers and ports. Buffers in it are left out.
- Each gate stands at the centre of its registers' leaf buffers. The leaf buffers whose
  every sink moves behind the gate keep their places and take the gated clock, and the
  other moved flops join them, up to eight loads a buffer.
- The gate's clock is taken from the tree net, within 250 um and with room for one more
  load, that lands the gated flops nearest the other flops' mean arrival at the slow
  corner, with or without a sg13g2_buf_8 under the gate. The flops must land within 0.1
  ns of that mean. The test enable is taken from the nearest net of the ``scan_en``
  tree that has room.
- Every cell of release 1.0 keeps its place and size. Only the new cells are legalized,
  and the nets whose pins changed are routed again.

Spare cells make later changes possible in metal alone. They are placed in clusters
on a grid of 8 columns and 4 rows over the band between the macro rows (y from 200 to
1,010 um), with one more cluster in the south pin gap, 33 in all. The grid pitch is
1,817 / 8 = 227 um by 810 / 4 = 202 um, so no point of the band is farther than
(113.6^2 + 101.3^2)^0.5 = 152 um from a cluster centre, and the change stops if any cell
lies farther than 155 um from a placed cluster.

============= =================== ==================
Kind          Cell                Per cluster
============= =================== ==================
inverter      sg13g2_inv_1        1
buffer        sg13g2_buf_1        1
NAND2         sg13g2_nand2_1      1
NOR2          sg13g2_nor2_1       1
AND2          sg13g2_and2_1       1
OR2           sg13g2_or2_1        1
XOR2          sg13g2_xor2_1       1
MUX2          sg13g2_mux2_1       1
scan flop     sg13g2_sdfrbp_1     1
tie low       sg13g2_tielo        3 (8, 8 and 4 inputs)
============= =================== ==================

That is 297 gates and flops, about 0.9% of the 31,669 logic cells, and 99 tie cells.
Every input is tied low, the flop's clock and reset too, so the flop is held in reset
and stays out of the clock tree and the scan chains. Outputs are open. Instances are
named ``spare_CLUSTER_KIND`` (``spare_r2c5_nand2``, ``spare_x0_tielo1``), where the
cluster is ``rRcC`` on the grid or ``x0`` in the pin gap. The clock gating, insertion
delay and clock arrival scripts leave the pattern ``spare_*`` out.

Compact derivative (release 2.0)
--------------------------------

Release 2.0, ``srch_compact``, is the same design in a smaller outline for a cost-reduced
chip. Its RTL is release 1.1's, that is release 1.0's RTL with the clock gating patch and
``NUM_CORR`` = 24, synthesized as for release 1.1. It is not a change on an earlier
layout. The flow's own stages lay the netlist out afresh, with the derivative's settings
(``compact/settings.tcl``) read after the flow's and a build folder of its own
(``build/compact``). Releases 1.0 and 1.1 still build exactly as released.

The clock, modes, ports and their edges, port budgets, insertion delay limit, routing
layers, IR drop limit and bench are those of release 1.1, and so are the clock tree,
scan, broadcast cloning and power grid settings. The derivative has a sign-off
configuration of its own (``srch_compact``) with locked limits of its own, among them a
die area of at most 1,950,000 um2.

Outline
~~~~~~~

The outline is a 1.5:1 rectangle sized for 64% starting utilization, the synthesized cell
area plus the five macros over the core area, and it is frozen once set. The synthesis
of the patched RTL gives 581,158.8 um2 of cells, and with the macros' 609,747.0 um2 that
is 1,190,905.8 um2. At 64% the core needs 1,860,790 um2, which at 1.5:1 is 1,113.79 um
high, or 294.65 rows of 3.78 um. The core is rounded up to 295 rows (1,115.10 um) and to
3,485 sites of 0.48 um (1,672.80 um), the whole site nearest to 1.5 times its height.
That gives 1,865,339 um2 at an aspect of 1.5001 and 63.84% starting utilization. The
floorplan stage counts 581,315.6 um2 of cells in the same netlist and reports 63.85%.

The margins are those of release 1.0: 10.08 um on the west and east and 11.34 um on the
south and north, which keep the core's corner on the site and track grids (21 steps of
0.48 um and 27 steps of 0.42 um). The die is 1,692.96 x 1,137.78 um, 14.9% smaller than
release 1.0's.

============= ======================== ========================
Figure        Release 1.0 and 1.1      Release 2.0
============= ======================== ========================
die           1,837.44 x 1,232.28 um   1,692.96 x 1,137.78 um
die area      2,264,241 um2            1,926,216 um2
core          1,817.28 x 1,209.60 um   1,672.80 x 1,115.10 um
rows, sites   320, 3,786               295, 3,485
core area     2,198,182 um2            1,865,339 um2
starting      54.00%                   63.85%
utilization
============= ======================== ========================

One more row gives the largest 1.5:1 outline on these grids within the die goal: 296
rows and 3,496 sites, a core of 1,678.08 x 1,118.88 um at 63.44% and a die of 1,938,643
um2. At 297 rows the die would be 1,951,659 um2. The larger outline was laid out as a
trial and gave less setup slack than the frozen one (record: Compact floorplan trials).

The outline is frozen. The derivative's settings hold the die and core as fixed numbers,
and a later netlist is placed in the same outline.

Macro arrangement
~~~~~~~~~~~~~~~~~

Release 1.0's south row does not fit the smaller core. Its macros take 1,617.8 um, and
since the flow places every macro one halo inside the core's edge, six halo widths of
20 um come on top, 1,737.8 um against a core 1,672.80 um wide before any pin gap. The
two profile SRAMs are therefore stacked in the south-east corner.

=================== ========================================================================
Region              Content
=================== ========================================================================
north row           ``u_snap0`` (west) and ``u_snap1`` (east), orientation R0, pins facing
                    south
south-west          ``u_snap2``, orientation MX, pins facing north
south-east stack    ``u_prof0`` below ``u_prof1``, both MX with pins facing north, 100 um
                    apart
profile channel     rows between the two profile SRAMs' halos, open to the west, for
                    ``u_prof0``'s read registers, hold buffers and tie cells
south pin gap       between the halos of ``u_snap2`` and the stack, with the 36 south pins
                    and two spare clusters
band                between the macro rows, arranged as in release 1.0, with the energy
                    pipeline at the profile SRAMs' pins and the output register at the east
                    pins
=================== ========================================================================

============ ======== =========== ==================
Instance     Macro    Orientation Lower left (um)
============ ======== =========== ==================
``u_snap0``  512x64   R0          30.08, 915.10
``u_snap1``  512x64   R0          878.40, 915.10
``u_snap2``  512x64   MX          30.08, 31.34
``u_prof0``  512x32   MX          1,246.24, 31.34
``u_prof1``  512x32   MX          1,246.24, 322.68
============ ======== =========== ==================

Each macro stands 20 um inside the core's edge (10.08 + 20 = 30.08 um from the die's west
edge, 11.34 + 20 = 31.34 um from its south edge). The snapshot SRAMs are 784.48 x 191.34 um
and the profile SRAMs 416.64 x 191.34 um. The upper profile SRAM starts 191.34 + 100 um
above the lower one.

The north macros stand 1,672.80 - 2 x (20 + 784.48) = 63.84 um apart, which leaves a slot
of 23.84 um of rows between their halos. Cells in such a slot would be cut off from their
logic, because the macros on both sides block Metal1 to Metal4, so the floorplan stage
blocks every slot narrower than 50 um between halos (``macro_min_channel``). The south pin
gap is 1,672.80 - (784.48 + 2 x 20) - (416.64 + 2 x 20) = 391.68 um between halos (x from
834.56 to 1,226.24 um), where release 1.0 had 79.5 um.

The band is 1,115.10 - 2 x (20 + 191.34 + 20) = 652.42 um high (y from 242.68 to
895.10 um). The stack and its halos reach y = 11.34 + 20 + 2 x 191.34 + 100 + 20 =
534.02 um, so the 35 DSP pins are placed on the east edge above it, over 361.08 um. The
19 front-end pins take the west edge of the band.

The lower profile SRAM's pins face the upper one. About 61 of them carry signals (9
address, 24 data in, 24 data out, clock and three enables) and 119 are tied (the bit masks,
the BIST port, A_DLY and the 8 unused data inputs), and every one of their nets leaves
through the channel's west opening. The read data must be registered at the pins, since
A_DOUT may drive at most 0.064 pF at the slow corner. With a channel of the two halos
alone (40 um) no row lies near the pins, the nearest read register would sit in the band
at the end of about 336 um of wire (about 65 fF), and global route was expected to
overflow at the opening. The channel is therefore 100 um wide (``profile_channel``), which
leaves 60 um of rows between the halos for the read registers, hold buffers and tie cells.
A trial with 40 um did route in this flow, but the lower SRAM's read path was among its
worst paths and the placer's estimate of its output load exceeded the limit (record:
Compact floorplan trials).

Free area and placement density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan stage reports the area left for cells: the core less each macro with its
halo, clipped to the core, and less the blocked slot.

============================================== ==========
Area                                           um2
============================================== ==========
core, 1,672.80 x 1,115.10                      1,865,339
snapshot SRAMs and halos, 3 x 824.48 x 231.34  -572,206
profile SRAMs and halos, 2 x 456.64 x 231.34   -211,278
north slot, 23.84 x 231.34                     -5,515
free area                                      1,076,340
============================================== ==========

The synthesized cells fill 54.0% of it. Placement adds scan flops, port and tie buffers,
broadcast copies and timing repair, 19% in the placement run on the frozen outline
(694,538 um2 at the end of global placement). The placed cells then fill 0.652 of the free
area that the placer counts (1,065,853 um2), and no lower density can be met. Release
1.0's placement density of 0.62 lies below that, so the derivative's density is derived
from its own free area and set to 0.70, about 0.05 above the minimum. At 0.66 the placer spreads the cells over nearly all of the free area and the
wires grow, and 0.74 crowds the first global route (record: Compact floorplan trials).

Spare cells
~~~~~~~~~~~

Spare cells are part of the fresh layout, not added to a finished one. The placement stage
adds them after scan stitching and tie repair, so that no spare flop joins a chain and every
cluster keeps its own tie cells, and before detailed placement, which legalizes them, and
the clock tree. Each cluster holds the cells of release 1.1's clusters (Engineering change
of release 1.1), and the 34 clusters hold 306 gates and flops and 102 tie cells.

The grid has 8 columns and 4 rows over the band, with centres at (c + 0.5) / 8 of the
core's width and (r + 0.5) / 4 of the band's height. Its pitch is 1,672.80 / 8 = 209.1 um
by 652.42 / 4 = 163.1 um, so no point of the band is farther than
(104.55^2 + 81.55^2)^0.5 = 132.6 um from a centre. The centres of columns 6 and 7 in rows 0
and 1 fall inside the halo of ``u_prof1``, and each moves to the nearest free point on the
halo's edge. Those of row 0 go to the top of the profile channel and those of row 1 to the
top of the stack. Two more clusters stand in the south pin gap, at a quarter and three
quarters of its width and halfway between the core's edge and the band, so the gap's
farthest corner is (97.92^2 + 115.67^2)^0.5 = 151.6 um from a centre. After detailed
placement the stage measures every cell's distance to the nearest cluster and stops above
155 um.

Instances are named as in release 1.1, with the cluster ``rRcC`` on the grid and ``g0`` or
``g1`` in the pin gap (``spare_r0c6_dff``, ``spare_g1_tielo2``). The spare flops' clock pins
are tied low on purpose, so the placement stage lets a finding of its setup check stand
when every pin that it lists is a spare cell's.

Timing
~~~~~~

The derivative's flow times with the cut resistances of the kit's technology LEF (20 ohm
per Via1 to Via4 cut), as sign-off's extraction does, in place of the platform settings'
values, which are a tenth of these. Release 1.0's flow keeps the platform's values, so that
its database stays as released. The flow's slack on the derivative therefore rests on the
same via resistance as sign-off's.

ECO stage
~~~~~~~~~

The derivative's last stage works on its routed database with the scripts of release
1.1's change. It extracts the layout with sign-off's rules and corner scales
(capacitance x 1.12 at the slow corner and x 0.88 at the fast), and where setup slack
falls below 0.05 ns or hold slack below 0.07 ns at either corner, or an electrical limit
is broken, it adds buffers alone, with every existing cell fixed, and routes the changed
nets again. Its output, extracted once more, is the final layout that sign-off, the own
checks and the hand-off read. On release 2.0 it found setup +0.596 ns and hold +0.078 ns
and added nothing (release 2.0 record).

Power recovery (release 2.1)
----------------------------

Release 2.1, ``srch_lp``, is release 2.0 with less power on the bench's workload: at most
32.76 mW at the typical corner, 10% below release 2.0's 36.40 mW, with the same ports,
cycle counts, latency, records, outline and targets. Its RTL is release 2.0's patched
copy with a second patch, ``lp/power_recovery.patch``, applied by make in a build folder of
its own (``build/lp``). ``rtl/`` and the clock gating patch stay as released, and releases
1.0, 1.1 and 2.0 still build exactly as released. The layout uses release 2.0's frozen die
and core, macro arrangement, pin spans and spare grid, through the same stages, with
release 2.0's settings and release 2.1's own (``lp/settings.tcl``) where they differ. Each
change answers a line of the run record "Power analysis of release 2.0", which bounds
its saving.

RTL changes
~~~~~~~~~~~

At ``NUM_CORR`` = 24 the correlators read taps 0 to 25, so the delay line keeps the
groups of four samples that reach tap 25, (``NUM_CORR`` + 5) / 4 = 7 of them, in place
of 9. The snapshot's read data register, at the macro pins, is now the line's input
register: the aligner joins the word that leaves the bank multiplexer with the previous
one, and the head group loads the aligned samples. Both changes take edges out of the
path from a read to a tap, two for the groups and one for the register, so each cell's
reads start three edges later and every sample still meets its chips in the same
accumulate cycle. The sequencer takes that delay as ``READ_DELAY`` = 10 minus the number
of groups, and at ``NUM_CORR`` = 32 the line keeps all nine groups and the reads start one
edge later. The schedule of release 2.1, with R the edge 0 of the cell as above:

======================================== ======================================
Step                                     Edge
======================================== ======================================
read i (0 to 1,160)                      R + i + 3
read-data register                       R + i + 4
head group (group 6), aligned word i - 1 R + i + 5
group 0                                  R + i + 11
accumulate cycle k (0 to 1,151)          R + k + 13
======================================== ======================================

Every later row of the schedule is release 2.0's. The last read of a cell comes at
R + 1,163, before the next cell's edge 0 at R + 1,168.

The non-coherent sums are no longer a ring that rotates on every entry. Entry d holds
offset d's sum and is written in place, under a clock gate of its own enabled by
``e0_valid_q``, the entry's offset and a symbol other than the ninth, so one entry of 24
bits is clocked per energy entry in place of 576 flops. The entry register reads the
offset's sum ahead, at the edge that loads E0 (zero on symbol 0), from the chain head's
offset, so E1's adder tree takes it from a register as before. A read ahead at the edge
that writes the previous offset never meets that offset, because consecutive entries
differ in offset and the same offset comes back only 128 cycles later. The ninth symbol's
E goes no further than the filter, so it is held in ``e1_energy_q``, loaded with the E1
fields on the ninth symbol alone, and the filter's operands stay still between the ninth
symbol's entries.

A dump chain stage is clocked on the dump and then only while the stage below it still
holds a sum of that dump. The shift made with offset o at the head moves stages
``NUM_CORR`` - o and up, so stage d takes d + 1 of the 24 edges of a drain, and stage 0
only the dump. The head, the only stage that the energy pipeline reads, shifts as before.

Clock gates
~~~~~~~~~~~

Release 2.1 has 171 gates: release 2.0's 150, less the delay line's two groups and its
input register, plus the 24 ring entries' gates, which stand in for the ring's one gate,
and the dump strobe's gate.
``u_delay_line.word_valid_q`` is gone with the input register. The dump strobe
``u_seq.dump_q``, which placement copies into 55 flops across the array, now sits behind a
gate of its own, ``u_seq.u_gate_dump``, enabled when the strobe's next value differs from
its present one, so it passes two edges a dump. 104 functional flops stay on the free
clock, and the clock gating check judges release 2.1 with those two rows left out.

Layout
~~~~~~

Release 2.1 is laid out afresh by the flow's stages in release 2.0's frozen die and core,
with its macro arrangement, placement density and spare grid. Its pins stand exactly where
release 2.0's do, not only within the same spans: ``lp/pins_release_2_0.tcl``, generated
from release 2.0's final DEF by ``scripts/pin_positions.tcl`` (``make lp-pins``), gives
each port's layer, centre and size, the floorplan stage places every pin there, and the
floorplan check holds the placed pins to the table. So release 2.1's abstract fits a chip
routed to release 2.0's.

Clock tree
~~~~~~~~~~

The tree builder puts its root buffer at the root of the tree and at the root of every
gate's branch, so release 2.0's sg13g2_buf_16 stood behind each of its 150 gates, each
driving a few leaf buffers. Release 2.1 builds the tree with sg13g2_buf_8 at the roots and
sg13g2_buf_4 and sg13g2_buf_8 below, in clusters of 8 sinks within 120 um as before. On
the trials (run record "Power recovery trials") this saved 0.76 mW, where buf_4 at the
roots made the slow corner's arrival 0.12 ns later or more. On release 2.1's final layout
sign-off's mean arrival at the flops moved by +0.029, -0.016 and -0.039 ns at the slow,
typical and fast corners against release 2.0's, inside the 0.1 ns that the release may
move, which the insertion delay check holds at every corner against release 2.0's
figures (``clock_arrival_reference`` in ``lp/settings.tcl``). The tree still balances the
SRAM clock pins against the flops' mean as in release 2.0.

SRAM read enable
~~~~~~~~~~~~~~~~

The wrappers still tie ``A_REN`` to the inverse of ``A_WEN``. Asserting it only in cycles
that read would save the 0.354 pJ that the Liberty charges an idle edge with the read
enable high, 0.174 mW on the workload. The sign-off power check evaluates the macro's
state-dependent clock energy from each pin's own probability, as if the pins were
independent, so a read enable that follows ``A_MEN`` makes it count a read as
P(MEN) x P(REN) in place of P(MEN): on a trial layout (run record "Power recovery
trials") the snapshot SRAMs then read 2.78 mW where their reads draw 7.37 mW. The change would make
the power figure understate the design by about 4.9 mW, so it was not made. No SRAM
clock is gated (the review's finding on SRAM clock gating).

Engineering change of release 2.1
---------------------------------

Release 2.1 is delivered as its power recovery layout with one engineering change,
``srch_lp-fix``. It gives ``srch_ecio`` the Ec/Io constant 33 of the interface document
(Ec/Io) in place of 25, and opens the ports only when stages 2, 3 and 4 of the reset
synchronizer are high (Clocking, reset and test above) in place of stage 2 alone.

The change is made on the power recovery layout's routed database, whose final DEF make
checks against its checksum first. The patch ``eco/fix.patch`` changes the constant and
the port enable in a copy of release 2.1's RTL (``build/lp/fix/rtl``), which is
synthesized again for sign-off's equivalence check, and ``eco/fix.tcl`` changes the
database:

- The D inputs of ``entry_ecio_q[9:3]`` take the old sum plus 8. For every value of the
  peak and slot power registers the old sum lies from -199 to 217, so its bits 9 and 8
  are equal except in the zero code, -512, which must pass unchanged. Bit 3 is inverted
  except in the zero code, bits 4 to 7 take the carry from bit 3 upwards, and bits 9 and
  8 are cleared where bits 7 to 3 carry out, so the two latest bits pass one AND gate.
  This takes 12 gates.
- One sg13g2_and3_1 ANDs stages 2, 3 and 4, and every load of stage 2 other than a
  register (one NOR gate, which feeds both port registers' enable logic) moves to it.
- Every cell of the power recovery layout keeps its place and size. The new cells alone
  are legalized, the nets whose pins changed are routed again, and the stage then runs
  the same extraction and repair as the release's ECO stage.

Equivalence of the changed netlist with the changed RTL is proved by sign-off and by the
project's own check. The layout, timing and power figures are in the release 2.1 record.
