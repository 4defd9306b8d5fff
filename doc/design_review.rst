Herford-SRCH design review
==========================

The architecture plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported faults
with a failing case each. The plan was fixed, and the fixes are part of the Herford-SRCH
specification and interface documents. The specification was then read once more
against the same cases while it was written, which added the findings from 10 on.

Severity: high stops the block from working or from meeting a target; medium gives a
wrong result in a reachable case; low is a gap in the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The profile read stage has 8.138 - 0.25 - 0.31 - 6.79 = 0.79 ns of slack (1.29 ns
       with a 0.5 ns SRAM clock lead), while three logic stages leave E1 and E2 with 3.3
       to 3.6 ns: a spread of 2.1 to 2.8 ns against 1.63 ns.
     - high
     - Two logic stages: E1 compresses I^2, Q^2 and the ring value shifted left by 12 in
       one sum, E2 is the filter ending at the SRAM pins. The read is issued at the E0
       edge. Latency 2, D = 2.
     - stage report on routed timing (0.808 ns at sign-off); latency through the record timing
       of every bench run, on RTL and netlists
   * - 2
     - After reset slot 0 gets code 100; only offset 0 reads zero, offset 5 reads stale
       16,777,215, and P becomes 8,389,107 where the model gives 500.
     - high
     - The fresh flag holds for the slot's whole ninth-symbol pass and clears with its
       last profile write.
     - bench runs ``cells`` (new codes and a dropped slot coming back) and ``workload`` (the
       second wake uses stored profiles); profile SRAMs start from random contents in gate
       simulation
   * - 3
     - A slot ended by TLAST on sample 3,000, a slot of 5,121 words or a reset in
       mid-capture puts every later wake out of step.
     - high
     - Typed headers, every packet ends with TLAST, capture ends at TLAST or the 5,120th
       sample, a mismatch sets the error flag, and after reset or a framing error the
       parser discards up to and including the next TLAST.
     - bench runs ``framing`` (short, long and empty slots, unknown types) and ``reset``
       (mid-capture, mid cell list, mid timing entry), each followed by a clean wake
   * - 4
     - A list of one cell replays 31 reset slots and sends 31 records for code 0; an empty
       entry at Ec/Io 0 outranks real cells; a wake of no cells never sends TLAST.
     - high
     - A valid bit per slot, written by the cell list; measure skips invalid slots; rank
       entries carry valid; an empty wake sends one record flagged empty.
     - bench runs ``cells`` (0, 1 and a list that shrinks from 10 to 6) and ``workload``
       (32 cells)
   * - 5
     - Slot 4's ninth dump drains while the sequencer holds slot 5, symbol 0, so slot 4's
       profile is never written and it gets no record.
     - medium
     - Each dump latches a tag that travels with its sums; later units use only the tag.
     - every multi-cell bench run
   * - 6
     - At ``NUM_CORR`` = 28 a 32-entry ring turns 28 places a symbol and mixes offsets.
     - medium
     - The ring has ``NUM_CORR`` entries; offsets from ``NUM_CORR`` to 31 stay unused.
     - bench at the chosen ``NUM_CORR``; if it is not 32, synthesis and the bench once at 32
   * - 7
     - Window start 483 needs sample 5,120 (word 1,280, never written); 2,000 reads a bank
       that does not exist.
     - medium
     - Window start 0 to 514 - ``NUM_CORR``; the parser refuses a larger value, leaves the
       slot invalid and sets the error flag.
     - bench run ``window`` (0, the maximum, one above)
   * - 8
     - Reset after 10 of 20 records; the next wake's records join the same packet at the
       DSP.
     - medium
     - A first-record flag; a reset drops unsent records, and the DSP drops an open packet
       when it sees the flag.
     - bench run ``reset`` (mid-report under back-pressure, then a clean wake)
   * - 9
     - A peak compare in the write stage ends on a flop at about 8.5 ns against 7.58 ns.
     - medium
     - The written P and offset are registered at the write edge and the peak is updated a
       cycle later.
     - placed timing at the slow corner
   * - 10
     - After a reset the parser discards up to the next TLAST, so the first packet of a
       stream after power-up is lost unless the front end sends a word with TLAST first.
     - medium
     - The interface states that the front end starts each stream after a reset with a
       word that carries TLAST, and gives the edge at which it is taken.
     - bench runs ``reset`` and ``random``: after every reset a TLAST word presented from
       the release must transfer at edge r + 3
   * - 11
     - At the largest window start (482 at 32 correlators, 490 at 24) the last
       accumulate cycles shift samples from 5,120 on into taps that no correlator uses,
       so a plain replay reads word 1,280 (bank 2, address 256) and beyond, which no
       capture writes.
     - low
     - Replay reads stop at word 1,279. Taps from ``NUM_CORR`` + 2 on feed no
       correlator, since correlator d takes taps d and d + 2.
     - bench run ``window`` at the maximum
   * - 12
     - ``s_fe_tready`` comes from a register, so after the 5,120th sample of a long slot a
       ready that is decided a cycle late takes one word too many while the port must be
       closed.
     - medium
     - Ready is computed from the transfer in progress (TLAST and the sample count) and is
       low after the edge that ends capture; the path starts at the inputs, within their
       3.0 ns budget.
     - bench runs ``framing`` (long slot) and every wake: ready is compared at every edge
   * - 13
     - The plan leaves open to which wake an error flag set during configure belongs, and
       what a slot header with TLAST measures.
     - low
     - The flag belongs to the wake that the packets precede and clears at that wake's
       last record; a header with TLAST ends capture with no sample, so Io is 0 and every
       Ec/Io is -512.
     - bench runs ``framing`` and ``window``
   * - 14
     - Ec/Io's scale constant was undefined; without it a model and the RTL can differ by
       a constant and both look right.
     - low
     - ecio = L(peak) - L(S) + 25, with 25 = round(8 log2(5,120 / 576)) derived in the
       interface document; the result lies from -194 to 210, so no clamp is needed.
     - every bench run compares ecio bit for bit
   * - 15
     - The review found 24-bit saturation reachable from the eighth full-scale symbol. It
       is not: a chip adds at most 256 to the magnitude of the complex sum, so a symbol
       adds at most 2^20 and nine add at most 9,437,184, below 2^24 - 1.
     - low
     - The format keeps its saturation, as the specification asks, and the interface
       document states that it never acts. Its branch stays uncovered (branch coverage
       is 99.6%), and a mutant on it can only survive.
     - bench run ``backpressure`` drives full-scale clipped signals (E of about 9.29 M)
