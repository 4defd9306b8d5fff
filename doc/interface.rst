Herford-SRCH interface
======================

The searcher ``srch`` takes one clock, ``clk_core``, and one reset, ``rst_n``. Every
port is sampled or driven on the rising edge of ``clk_core``. The clock may stop between
any two edges while ``rst_n`` is high, and the block goes on at the next edge. This
document gives what is seen at the ports, cycle for cycle, so that a testbench and a
model can be written from it alone. Edges are counted as rising edges of ``clk_core``;
"after edge t" means in the clock cycle that follows edge t. A transfer on a stream
happens at an edge at which both TVALID and TREADY are high.

Ports
-----

========================= ===== ===== ============================================================
Port                      Dir   Width Function
========================= ===== ===== ============================================================
``clk_core``              in    1     Clock, 122.88 MHz in function, 20 MHz in scan shift
``rst_n``                 in    1     Reset, asserted low, sampled by a synchronizer on both edges
``s_fe_tdata``            in    16    Front-end stream: a packet word, or a sample {Q[7:0], I[7:0]}
``s_fe_tvalid``           in    1     Front-end stream valid
``s_fe_tlast``            in    1     Last word of a packet
``s_fe_tready``           out   1     Front-end stream ready, from a register
``m_dsp_tdata``           out   32    One ranked record, from a register
``m_dsp_tvalid``          out   1     Record valid, from a register
``m_dsp_tlast``           out   1     Last record of the wake, from a register
``m_dsp_tready``          in    1     DSP ready
``scan_en``               in    1     Scan shift enable, also the test enable of every clock gate
``scan_mode``             in    1     Static test mode: reset bypass, SRAM enables held off
``scan_in[15:0]``         in    16    Scan chain inputs
``scan_out[15:0]``        out   16    Scan chain outputs
========================= ===== ===== ============================================================

In function ``scan_en`` and ``scan_mode`` are held low. No output depends
combinationally on an input. Samples are two's complement, I in the low byte.

Wake
----

A wake has four phases, in this order:

============ ================================================================== ================
Phase        What happens                                                       ``s_fe_tready``
============ ================================================================== ================
configure    configuration packets update the cell table                        high
capture      the slot packet's samples are written to the snapshot SRAMs        high
measure      every valid cell is correlated against the snapshot                low
report       one record per valid cell is sent on the DSP stream, best first    low
============ ================================================================== ================

The cell table keeps its contents from wake to wake, so a wake may carry no
configuration packet at all. The front-end port takes no transfer from the end of
capture until the last record of the wake has been accepted by the DSP.

Front-end packets
-----------------

Every packet starts with a header word and ends with the word that carries TLAST. The
header's bits 15:12 give the type, and bits 11:0 are ignored.

====== =========== ========================================================================
Type   Name        Words after the header
====== =========== ========================================================================
0      null        any, all ignored
1      cell list   one word per cell: slot in bits 15:11, code number in bits 8:0
2      timing      two words per slot: slot in bits 15:11, restart in bit 10 and window start
                   in bits 8:0, then the chip offset in bits 15:0
3      filter      one word per slot: slot in bits 15:11, filter shift k in bits 3:0
4      slot        exactly 5,120 samples, half-chip spaced, sample 0 first
others -           none: a framing error
====== =========== ========================================================================

Bits not named are ignored. A packet of type 1 to 3 may carry any number of entries.
Entries are applied one by one as they arrive, and a later entry for the same slot
overwrites an earlier one.

Cell list
  The list sets the valid bit of each slot that it names and, at its TLAST, clears the
  valid bit of every slot that it does not name. A list whose header carries TLAST
  leaves no slot valid. A slot is marked fresh when an entry names it while it is not
  valid, or names it with a code number other than the one it holds.

Null
  The parser takes a null packet and sets no flag. Its use is to end the discard after a
  reset, as described below.

Timing
  The window start ranges from 0 to 514 - ``NUM_CORR`` (490 at 24) and the chip offset
  from 0 to 38,399. An entry with either field out of range is refused: the slot's
  window start and chip offset keep their values, its valid bit is cleared, and the
  wake's error flag is set. A TLAST on the first word of an entry ends the packet, drops
  that entry and sets the error flag. An accepted entry with restart set marks the slot
  fresh. The profile is indexed by offset from the window start, so the sender must set
  restart whenever the window moves against the cell's timing, which the block cannot
  tell from the window start and chip offset alone.

Filter
  k takes any value from 0 to 15.

Slot
  Capture ends at the sample that carries TLAST, or at the 5,120th sample, whichever is
  first. When the two differ the error flag is set and the capture is a mismatch. A
  header that carries TLAST ends capture with no sample written, which is a mismatch
  too. A wake whose capture is a mismatch still measures and reports every valid cell,
  but writes no profile entry and leaves every fresh flag as it was (see the profile
  filter below). After a slot that was cut short by the 5,120th sample, the parser
  discards words up to and including the next TLAST once the wake's report has ended.
  The discard sets no error flag. A slot that ends inside a snapshot word writes that
  word with zeros in its missing samples. Words that this slot did not write keep older
  contents, and a cell whose window reaches them measures those contents.

Framing error
  A header of types 5 to 15 sets the error flag, and the parser discards words up to and
  including the next TLAST (a header with TLAST is itself the end). The parser discards
  only when the failing word has no TLAST, which is the case for such a header and for a
  slot cut by its 5,120th sample. Every other framing error ends on a word with TLAST,
  where the stream stands at a packet boundary, so the next word is decoded as a header.

After a reset the parser discards words up to and including the next TLAST before it
decodes a header, because the reset may have cut a packet short. The front end must
therefore send a null packet of one word (header with TLAST) as the first packet after
every reset of the block. It may send one at the start of every wake, which costs one
word and is harmless when no reset came between.

Reset values of the cell table: every slot not valid and fresh, code number 0, window
start 0, chip offset 0, k = 4.

Errors
------

The wake's error flag is set by a refused timing entry, a framing error or a capture
mismatch, and is cleared at the transfer of the wake's last record. It appears in every
record of the wake in which it is set, and a flag set during configure belongs to the
wake that those packets precede.

DSP records
-----------

======== ============ ================================================================
Bits     Field        Meaning
======== ============ ================================================================
8:0      code         code number of the cell's primary scrambling code
18:9     ecio         Ec/Io, signed, log2 units with 3 fraction bits
23:19    offset       half-chip offset of the profile peak, 0 to ``NUM_CORR`` - 1
28:24    slot         cell table slot
29       first        first record of the wake
30       error        the wake's error flag
31       empty        the wake had no valid cell; all other fields but first and error are 0
======== ============ ================================================================

Records are sent in descending ecio, ties to the lower code number, then to the lower
slot. TLAST marks the last record. A wake with no valid cell sends one record with
empty, first and TLAST set. The DSP may hold ``m_dsp_tready`` low for any time; the
record and the rest of the list wait. A reset drops any unsent record, and the DSP drops
an open packet when it sees a record with first set.

Measurement
-----------

Each valid cell is measured, in ascending slot order, with its code number, chip
offset i0, window start w and k from the cell table as they stand at the end of
capture.

Code. Code number c selects downlink scrambling code n = 16c of TS 25.213 section 5.2.2:
z(i) = x((i + n) mod (2^18 - 1)) XOR y(i), chip I bit zI(i) = z(i) and Q bit
zQ(i) = z((i + 131,072) mod (2^18 - 1)), for chip i from 0 to 38,399, with x and y from
their standard recursions and initial states (x(0) = 1, x(1) to x(17) = 0, y(0) to
y(17) = 1). A bit 0 stands for +1 and a bit 1 for -1. The chip index restarts at 0 after
38,399.

Correlation. Let r(m) be sample m of the slot (I and Q). Correlator d, for d from 0 to
``NUM_CORR`` - 1, pairs chip j (j from 0 to 2,303) of the replay with sample
w + d + 2j and code chip (i0 + j) mod 38,400. With cI, cQ of +1 or -1, each chip adds
cI rI + cQ rQ to the I sum and cI rQ - cQ rI to the Q sum. Symbol s (0 to 8) covers
chips 256s to 256s + 255, and its coherent sums I_s and Q_s are 18-bit signed, which
never overflow.

Energy. e_s = (I_s^2 + Q_s^2) >> 12. E = min(2^24 - 1, e_0 + ... + e_8), the same as
saturating each partial sum. Note that a chip adds at most 256 to the magnitude of the
complex sum (a sample of magnitude 128 sqrt(2) times a code chip of sqrt(2)), so e_s is at
most 2^20 and E at most 9 x 2^20 = 9,437,184: the saturation of the format never acts.

Profile filter. Each slot has a stored profile entry P for each offset d, 24 bits,
kept from wake to wake. With P' = 0 for a fresh slot and P' = the stored P otherwise,
D = E - P' (signed), k' = 1 when 2|D| > P' and k' = k otherwise, and the new entry is
P = P' + (D >>> k'), an arithmetic shift. Every entry of a cell is written back, and
the slot stops being fresh once its cell is measured. In a wake whose capture is a
mismatch, the new entries are computed and used for the peak and the record but not
written, and no slot stops being fresh, so a cut or overlong slot leaves the stored
profiles and the fresh flags exactly as they were. Offsets from ``NUM_CORR`` to 31 are
never used.

Peak. The cell's peak is the largest new P over its offsets, ties to the lower offset.

Io. S is the sum of I^2 + Q^2 over every sample written by this wake's slot packet
(28 bits).

Ec/Io. For x > 0 let L(x) = 8p + T[f], where p is the position of the leading one of
x, f the four bits below it (filled with zeros below bit 0), and T the table below,
T[f] = round(8 log2(1 + f/16)). Then ecio = L(peak) - L(S) + 33, and ecio = -512 when
the peak or S is 0. The constant 33 is round(8 log2(5,120 / 288)). The correlator takes
one sample per chip and multiplies it by a code chip of magnitude sqrt(2), so a CPICH
whose samples have power Ec gives a coherent sum of 256 sqrt(2 Ec), and
E = 9 x 2^17 / 2^12 x Ec = 288 Ec, while S / 5,120 is the mean power per sample, Io. A
lone CPICH with no noise, Ec/Io = 1, therefore reads 0 within the quantization of the
two L values (about 2). Since the peak is at most 9 x 2^20 and S at most 5,120 x 2^15,
the result always lies from -186 to 218, or is -512. Releases 1.0, 1.1 and 2.0 and
release 2.1's power recovery layout add 25 in place of 33 (Herford-SRCH open points).

=== === === === === === === === === === === === === === === === ===
f   0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
T   0   1   1   2   3   3   4   4   5   5   6   6   6   7   7   8
=== === === === === === === === === === === === === === === === ===

Timing
------

Every figure below is exact. Let T_c be the edge of the transfer that ends capture
(the slot header's own edge for a header with TLAST), N the number of valid cells at
that edge, and P the cell period, 1,168 cycles.

======================================= =====================================================
Event                                   Edge
======================================= =====================================================
first snapshot read of cell j (0..N-1)  T_c + 48 + j P
last profile write of cell j            T_c + 48 + j P + 1,166 + ``NUM_CORR``
first record valid (N >= 1)             after edge T_c + 48 + (N - 1) P + 1,170 + ``NUM_CORR``
empty record valid (N = 0)              after edge T_c + 4
next record valid                       after the edge of the previous record's transfer
``s_fe_tready`` high again              after edge T_L + 1, T_L the edge of the TLAST transfer
======================================= =====================================================

So at ``NUM_CORR`` = 24 the first record of a wake of N cells is valid after edge
T_c + 1,242 + 1,168 (N - 1), and with ``m_dsp_tready`` high the records transfer on
consecutive edges. Between the last profile write and the first record there are four
edges: the peak register, the Ec/Io register, the insertion into the ranked list and the
output register.

``s_fe_tready`` is high after the edge of every transfer of configure and capture but
the one at T_c, after which it is low.

The figure ``cell_cycles`` of a measure phase is the number of edges from T_c + 48 + jP
for its first cell to its last profile write, inclusive, divided by its number of cells
and rounded up. At ``NUM_CORR`` = 24 and N = 32 it is ceil((31 x 1,168 + 1,191) / 32) =
1,169, against the limit of 1,200 of the specification's throughput target.

Release 2.1 reads the snapshot three edges later, from T_c + 51 + jP, into a shorter delay
line (specification, Power recovery). Every other edge in the table, and every edge at
the ports, is the same in all releases.

Reset
-----

The block has one clock domain, and ``rst_n`` resets all of it. ``rst_n`` is sampled at
every edge by a two-flop synchronizer, so both its assertion and its release act at
clock edges. The ports are closed one edge before the logic is reset, so that no
transfer can meet a register that is being cleared.

With a the first edge at which ``rst_n`` is sampled low:

======================================================= ===================
Event                                                   Edge
======================================================= ===================
last transfer on either stream                          a + 2
``s_fe_tready`` and ``m_dsp_tvalid`` low                after edge a + 2
every other register at its reset value                 after edge a + 3
======================================================= ===================

Neither port register loads 1 at any edge from a + 2 up to r + 3 (r as below), also
when ``rst_n`` is sampled low at one edge only, so both ports stay low until
``s_fe_tready`` rises after edge r + 4. Releases 1.0, 1.1 and 2.0 and release 2.1's
power recovery layout break this after a low sample at one edge only (Herford-SRCH open
points).

At edge a + 3 the logic takes one more step with both ports closed, and that step is
lost in the reset. ``m_dsp_tdata`` and ``m_dsp_tlast`` carry no meaning while
``m_dsp_tvalid`` is low, and are cleared after edge a + 3. A low pulse on
``rst_n`` that is sampled at one edge only is a full reset. An asynchronous source must
hold ``rst_n`` low for at least two edges, so that one sample is clean.

With r the first edge at which ``rst_n`` is sampled high after a reset, the logic leaves
reset at edge r + 4: ``s_fe_tready`` is high after edge r + 4, and the first transfer can
happen at edge r + 5. A reset in any phase ends the wake: the cell table returns to its
reset values, the profile contents are no longer used (every slot is fresh), unsent
records are dropped, the error flag clears, and the parser discards up to the next
TLAST. Snapshot and profile SRAM contents are not cleared. A slot cut by a reset has
written every snapshot word completed by a transfer up to edge a + 1. Whether a word
completed at edge a + 2 is written is free, and the other words keep older contents.

Shared resources
----------------

============================= =========================================================
Where requests meet           Outcome
============================= =========================================================
profile SRAM port             every entry is read at the edge it enters the energy
                              pipeline and written two edges later; entries with
                              offsets d and d + 2 go to different SRAMs, so a read and
                              a write at one edge never meet in one SRAM
front-end port in measure     ``s_fe_tready`` is low; nothing is taken
and report
DSP back-pressure             records wait in the list; measurement is finished before
                              the first record, so nothing is lost or reordered
reset in any phase            as in the section on reset
cell table                    written only in configure, read only in measure, so the
                              order is free
============================= =========================================================

Scan
----

``scan_mode`` high bypasses the reset synchronizer, so that ``rst_n`` resets the block
directly and at once, and holds every SRAM enable low. With ``scan_mode`` high the logic
leaves reset at edge r, the first edge at which ``rst_n`` is sampled high, and
``s_fe_tready`` is high after edge r. ``scan_mode`` changes only while ``rst_n`` is low.
The synchronizer's flops are on the scan chains, so before ``scan_mode`` falls ``rst_n``
must have been sampled low at four edges with ``scan_en`` low. The block then stays in
reset when ``scan_mode`` falls and leaves it as after any reset, at edge r + 4.

``scan_en`` high shifts the 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, and opens
every clock gate. In the RTL the scan outputs are tied low; the chains are stitched in
the layout.
