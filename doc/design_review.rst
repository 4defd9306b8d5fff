Herford-SRCH design review
==========================

The architecture plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported faults
with a failing case each. The plan was fixed, and the fixes are part of the Herford-SRCH
specification and interface documents. The specification was then read once more
against the same cases while it was written, which added the findings from 10 to 15.
A second review of the plan, by reading alone, reported the cases from 16 on after the
first implementation had been signed off. Each was worked through a directed test on
the design as it then stood, and the design was changed where the test failed. The plan
of release 1.1, the engineering change on release 1.0's layout, was reviewed once before
the work, against the requirements, the plan and the repository as released, and gave
findings 20 to 22. The plan of the compact derivative, release 2.0, was reviewed once
before its layout work and gave findings 23 to 26. The power recovery plan of release 2.1
was reviewed once before its work, against the requirements, the plan, the locked limits,
the repository as released and the kit's Liberty of the SRAM macros and the clock gate,
and gave the findings from 27 on; their power figures were the review's estimates from
the RTL and the Liberty.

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
     - A null packet (type 0, one word with TLAST) that the parser otherwise ignores
       without a flag; the front end sends it first after every reset. The first fix
       asked for any word with TLAST, which the front end could not send between wakes
       without setting the error flag (finding 16).
     - bench runs ``reset`` and ``random``: after every reset the null packet presented
       from the release must transfer at edge r + 5, and the next packet is decoded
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
     - ecio = L(peak) - L(S) + 33, with 33 = round(8 log2(5,120 / 288)) derived in the
       interface document; the result lies from -186 to 218, so no clamp is needed.
     - every bench run compares ecio bit for bit with the model, and run ``ecio_reset``
       compares the Ec/Io of clean CPICHs with its definition
   * - 15
     - The review found 24-bit saturation reachable from the eighth full-scale symbol. It
       is not: a chip adds at most 256 to the magnitude of the complex sum, so a symbol
       adds at most 2^20 and nine add at most 9,437,184, below 2^24 - 1.
     - low
     - The format keeps its saturation, as the specification asks, and the interface
       document states that it never acts. Its branch stays uncovered (branch coverage
       is 99.6%), and a mutant on it can only survive.
     - bench run ``backpressure`` drives full-scale clipped signals (E of about 9.29 M)
   * - 16
     - The plan discards up to the next TLAST after every framing error. A slot ended by
       TLAST at sample 5,000 leaves the stream at a packet boundary, so the next packet
       is lost whole: a new cell list is dropped with no error flag, or a slot with all
       its records, and the DSP waits for a TLAST that never comes. After power-up the
       first cell list is lost the same way.
     - high
     - The parser discards only when the failing word has no TLAST (an unknown header
       without TLAST, a slot cut by its 5,120th sample). This rule was in the interface
       from its first issue, and the short-slot test passed on the design as it stood.
       The power-up half is finding 10.
     - bench run ``framing`` (a slot ended at sample 5,000, then a new cell list and a
       slot; a short slot, then a slot; null packets between packets) and run ``resync``
       (the cell list right behind the null packet, after the first reset and after a
       one-edge reset in mid-capture). All passed on the design as it stood but the
       null packets, which set the error flag there.
   * - 17
     - A slot ended after 100 samples is still measured, on snapshot words left by an
       older slot. For a cell with P = 10,000 and k = 3 the stale E of about 200 forces
       k to 1 and writes P = 5,100; the next good slot (E = 10,000) then reports 7,550,
       about 1.2 dB low, with no error flag. A fresh slot loses its fresh flag to a
       profile made from stale or never-written words.
     - high
     - A wake whose capture is a mismatch still measures and reports every valid cell
       with the error flag, but writes no profile entry and clears no fresh flag.
     - bench run ``profile``: four steady wakes at k = 3, a slot cut after 100
       samples, the stored profile compared directly, then the next good record; and a
       new slot whose first capture is empty stays fresh. On the design as it stood the
       good record read ecio -17 where the model gives -21.
   * - 18
     - Profile entries are indexed by offset from the window start, and a slot becomes
       fresh only on a new code or a new valid bit. With the path at offset 20 (P = 10,000,
       200 elsewhere), the window start moved from 100 to 110 puts the path at offset 10:
       the forced k of 1 gives P[10] = 4,600 and P[20] = 5,100, and the record reports
       offset 20, where there is no path, without an error flag.
     - medium
     - A restart bit in each timing entry marks the slot fresh. The sender must set it
       whenever the window moves against the cell's timing, since the block cannot tell
       that from the window start and chip offset alone.
     - bench run ``window``: two paths at offset 20 moved by +10 samples, one with
       restart (offset 10 expected) and one without (offset 20, a stimulus check of the
       sender rule). On the design as it stood the restarted slot reported offset 20.
   * - 19
     - An asynchronous reset assertion reaches the output registers at different times.
       Late in a cycle in which the DSP takes the last record, some ``m_dsp_tdata`` bits
       clear before the DSP's edge and ``m_dsp_tvalid`` and ``m_dsp_tlast`` after it, so
       the DSP takes a complete packet with code 0x1A5 read as 0x005. ``s_fe_tready`` can
       likewise still be high at an edge after the parser has been cleared. RTL
       simulation clears every output at once, and STA does not time a clear's arrival
       at an output.
     - high
     - The assertion of ``rst_n`` is synchronized too. Two edges after ``rst_n`` is first
       sampled low, ``s_fe_tready`` and ``m_dsp_tvalid`` are cleared through their D
       inputs, and every other register is cleared one edge later. Only ``scan_mode``
       keeps the direct path.
     - bench run ``reset``: ``rst_n`` falls 0.3 ns before the edge of the last record's
       transfer, and in mid-capture, against a bench assertion that the port outputs
       change only at rising edges outside scan mode. On the design as it stood the
       assertion failed at the fall of ``rst_n``. The crossings check of the sign-off
       command holds ``rst_n`` to the synchronizer, and its setup and hold checks time
       the port registers.
   * - 20
     - With the gating change written into ``rtl/``, release 1.0's database can only be
       rebuilt from the release commit's history, so the change stops in any copy
       without it (a shallow clone, an exported tree). Release 1.0's DEF checksum was
       also reproduced only at eight threads, while the make default was four.
     - high
     - ``rtl/``, ``flow/``, the constraints and the checks stay as released. The RTL
       change is a patch in ``eco/`` that make applies to a copy, synthesis and layout
       always run at eight threads, and the change stops unless the base DEF has release
       1.0's checksum.
     - ``make eco`` from a clean checkout, in the release 1.1 record; the first step of
       ``make check-eco-case`` refuses a base DEF with one more line.
   * - 21
     - A ``[frozen]`` table added to the release's configuration and recorded with
       ``--record`` replaces release 1.0's rows in the runs table of the sign-off command
       (rows are kept by configuration name), and no configuration then judges the
       release 1.0 database that make still builds.
     - high
     - The change has its own configuration (``srch-eco``), which includes the locked
       limits and holds the ``[frozen]`` table and its own goals. ``make signoff`` runs
       both configurations, and the change's figures are recorded under its own name.
     - ``make signoff`` giving SIGNOFF PASS for both configurations, in the release 1.1
       record.
   * - 22
     - A spare flop with its clock tied off the tree makes the clock gating check report
       a register clocked from a tie cell, the insertion delay check a clock pin without
       an arrival, and the clock arrival procedures stop the insertion report. The
       configuration's allowances of the sign-off command do not reach these scripts.
     - high
     - The three scripts leave out the spare pattern ``spare_*``, print the spare count
       apart and give the gating share over the functional flops. The gating check's rows
       for the three registers apply only to release 1.0's layout.
     - the own checks on release 1.1's layout (``make own-checks-eco``), and
       ``make check-spare-case``, in which all three refuse a tied flop outside the
       pattern.
   * - 23
     - The profile SRAMs are stacked with a channel of their two halos alone (40 um). The
       lower SRAM's 61 signal pins and 119 tied pins all leave through the channel's west
       opening, where global route was expected to overflow, and no row lies near its
       pins. Its read registers would sit in the band at the end of about 336 um of wire,
       about 65 fF against the 0.064 pF limit of A_DOUT.
     - high
     - The SRAMs stand 100 um apart, which leaves 60 um of rows between the halos for the
       lower SRAM's read registers, hold buffers and tie cells. A trial with the 40 um
       channel routed without overflow in this flow, against the prediction, and the
       placer's estimate put 0.11 pF on one of its A_DOUT pins (record: Compact floorplan
       trials).
     - global route of the derivative with no overflow, since the routing stage stops on
       any; sign-off's electrical check on the lower profile SRAM's outputs
   * - 24
     - Release 1.0's south row needs 1,737.8 um of macros and halos before its pin gap,
       against a core 1,672.8 um wide. Positions worked out with the macros flush with the
       core's edge are 20 um off, since the flow places each macro one halo inside, and
       leave the north macros 63.84 um apart, a slot of 23.84 um of rows between their
       halos whose cells would be cut off from their logic. Release 1.0's placement density
       of 0.62 lies below the derivative's minimum of about 0.65.
     - medium
     - The profile SRAMs are stacked in the south-east corner, every position is derived
       with the flow's 20 um inset, a slot narrower than 50 um between halos is blocked,
       and the placement density is derived from the free area that the floorplan stage
       reports and set to 0.70.
     - the floorplan stage's report of starting utilization and free area, and the
       placement run's density and overflow (record: Compact floorplan trials)
   * - 25
     - Release 1.1's spare cells were added to a finished layout. In a layout built afresh,
       spare flops that are present before scan stitching join the chains, tie repair
       rewires the ties of spare inputs that are present before it, and the flops' tied
       clock pins stop the placement stage's check for unclocked registers. The
       derivative's south pin gap is also 391.68 um wide, where one cluster covered
       release 1.1's 79.5 um.
     - medium
     - The placement stage adds the clusters after scan stitching and tie repair and
       before detailed placement and the clock tree, each with ties of its own, lets a
       finding of its setup check stand when it lists spare pins alone, puts two clusters
       in the gap and stops if any cell lies farther than 155 um from a cluster.
     - the scan order and shift checks on the derivative, the spare and tie counts
       (34 clusters, 306 gates and flops, 102 tie cells), and the placement stage's two
       cases (``make compact-check-spare-case``): a spare reach of 100 um, and a
       functional flop without a clock beside the spare flops
   * - 26
     - ``make ci`` took 17.6 to 22.8 minutes, over its 20-minute aim in two of three runs,
       and a second layout with its own checks and bench would add to that.
     - medium
     - The bench, coverage and mutant run goes in the background, beside the other steps,
       which now take the derivative's synthesis and flow through placement, its
       floorplan and scan checks with their cases, equivalence and early sign-off run.
       The derivative shares release 1.1's patched RTL, synthesis and bench run.
     - CI's run time on a clean clone with an empty home, in the release 2.0 record
   * - 27
     - With release 2.1's RTL written into ``rtl/``, release 1.0's flow builds it in release
       1.0's outline and the released checksum no longer matches, the clock gating patch no
       longer applies to a copy, so releases 1.1 and 2.0 fail, and release 1.0's
       configuration judges the new RTL under its own name. Rebuilding from release commits
       fails in a clone without history.
     - high
     - ``rtl/`` and the clock gating patch stay as released. Release 2.1's change is a
       second patch, ``lp/power_recovery.patch``, applied to release 2.0's patched copy in
       ``build/lp`` with a design description of its own. ``make signoff`` rebuilds the
       four releases and checks the earlier releases' final DEFs against their checksums.
     - the release 2.1 build from a clean checkout, with the checksums of releases 1.0, 1.1
       and 2.0 (record: Release 2.1)
   * - 28
     - The workload has no waiting phase (88% of it is measure), the measure phase's enables
       are already exact, and the SRAM power is mostly snapshot reads that the function
       needs. Enable tuning, idle SRAM edges, operand holding, the clock tree and
       downsizing reach an estimated 1.8 to 2.7 mW, not the 3.64 mW of the goal.
     - high
     - A power analysis of release 2.0 bounds every candidate before any RTL change. The two
       delay line groups beyond tap 25 and the ring written in place were added, and the
       analysis found three more: the delay line's input register, the dump strobe's
       copies on the free clock and the clock tree's root buffers behind every gate.
     - the records Power analysis of release 2.0 and Power recovery trials, and the table
       of release 2.0 against 2.1 by unit and class (record: Release 2.1)
   * - 29
     - A gate in front of an SRAM's ``A_CLK`` adds 0.10 to 0.15 ns at the fast corner, where
       the SRAM inputs need up to 0.41 ns of hold and the worst hold is +0.079 ns, and takes
       0.25 to 0.6 ns from the read stage, the tightest setup path, for about 0.17 mW.
     - medium
     - No gate on an SRAM clock. The read enable asserted only in reads, the other half of
       the fix, was tried and not made: the sign-off power check then counts a read's energy
       at the square of the read share, 4.9 mW too low, for a true saving of 0.174 mW
       (specification, SRAM read enable).
     - hold at the fast corner into the SRAM inputs at sign-off, the SRAM lines of the power
       analysis, and trial L1 (record: Power recovery trials)
   * - 30
     - The power check takes its workload, plusargs and window from the configuration, which
       is not locked, so another run or a window on the report phase would meet 32.76 mW
       with the bench and limits unchanged.
     - medium
     - The locked limits set ``[power] workload = "test=workload"``, and ``srch_lp.toml``
       has no ``[power]`` table. The record gives ``workload_ns`` and
       ``workload_energy_nj`` of releases 2.0 and 2.1.
     - the sign-off command's refusal of another workload on a scratch configuration
       ("power.workload is already set, to another value, by an included file"); the
       release record's energy figures. A window (``power.from_ns``) is not refused by the
       lock, so only the configuration's text keeps it out.
   * - 31
     - The chip balances its tree to release 2.0's arrival (mean 1.52 ns at the slow corner).
       Smaller buffers and moved gates add delay, and at a mean of 1.75 ns the DSP outputs
       leave 0.23 ns later and front-end hold at the chip's fast corner shrinks by about
       0.1 ns, while the block's own sign-off still passes.
     - medium
     - Release 2.1 keeps release 2.0's mean arrival within 0.1 ns at each corner and the
       SRAM clock pins 0 to 0.5 ns ahead of the flops' mean. The insertion delay check runs
       at each corner and compares the mean with release 2.0's.
     - the insertion delay check at the three corners on release 2.1's final layout and
       its case (``make check-arrival-case``), in the release 2.1 record
