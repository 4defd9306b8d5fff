Herford-SRCH open points and known weaknesses
=============================================

Nothing below stops a release from signing off. Each point says what was not checked,
or what is weaker than it could be, and which record holds the figures.

Checks left out or partial
--------------------------

- The kit's extra DRC rules are not part of ``make signoff``: a release of over 10,000
  cells leaves them out, and the five sign-off configurations do the same. They were run
  by hand on the GDS of every release, release 2.1's in its second release build and its
  change's in the change's release build. The stricter antenna deck of the sign-off
  command's closing notes ran on the GDS of every release and of the change. Neither
  found anything (release records).
  Density was not checked, so the chip must fill the block and check density.
- Equivalence is proved in two steps with the let-offs that ``tools/`` describes:
  glitches on clocks and resets are not looked for. The sign-off command's RTL check
  rests some compare points on random cycles: 46 of 20,597 on commit 388cdd9 (capture
  power sum), 160 on a48fde7 and 182 on release 2.0 (profile SRAM data pins).
- In release 2.1's first release build, the sign-off command's RTL check of release 1.1
  gave up its first proof and failed, while five sign-off runs shared the machine: its
  time budget ran out under that load, and its cheaper fallback left the 82 broadcast
  copies unpaired. ``make signoff`` now runs two configurations at a time at six threads,
  and every configuration doubles the tools' time-outs (``patience = 2``), and the second
  release build (commit 38f7012) gave four SIGNOFF PASS verdicts in one run. The check's
  budget is the sign-off command's own and is not printed, so a slower machine, or other
  jobs beside ``make signoff``, can still run it out (record: Release 2.1).
- The two sign-off runs of ``make signoff`` peaked at 13.5 cores over a minute and kept
  the machine's 15 cores fully busy for a few seconds at a time, since a run's tools take
  up to about four cores more than its six threads at their peaks (record: Release 2.1).
- The bench and the sign-off command's netlist simulations use the project's model of
  the SRAM macros, not the kit's, so that a write with A_REN high fails the bench. It
  was written from the pin functions that the kit's model states and covers only the
  pins that the block uses: the bit masks act, and the BIST port is not modelled.
- The sign-off command's record keeps its main figures only, so release 1.1's frozen
  figures (cells added, nets routed again) are printed as goals without a bound and
  written down in the release 1.1 record, not compared by the record check.
- The locked limits of release 2.1 fix the power check's workload, and the sign-off
  command refuses a configuration that names another. A window (``power.from_ns``,
  ``power.to_ns``) is not refused, so only the configuration's text, which has no
  ``[power]`` table, keeps one out.
- The power split between register clock pins and register data is an estimate from
  the typical Liberty's CLK pin energy and each pin's toggle rate (power analysis
  record). The sign-off command gives the other classes directly.
- The power recovery trials ran the flow only: their slack and clock arrival are the
  flow's estimates, and only their power is a sign-off figure.

Design and layout
-----------------

- Release 2.1 keeps the SRAM read enable tied to the inverse of the write enable, and so
  the idle edges' 0.174 mW, because the power check would count a read enable that
  follows ``A_MEN`` as about a third of the reads' energy (specification, SRAM
  read enable).
- Release 1.0's flow takes the via resistances that the layout tool's platform settings
  give, a tenth of the technology LEF's. Sign-off, the hand-off, release 1.1's change and
  the flows of releases 2.0 and 2.1 take the LEF's values. Release 1.0's settings stay
  as released, so that it keeps building byte for byte.
- The clock tree stage gives the tree builder its cells, the sink clusters' size and
  diameter and the root's wire rule, and no bound on skew. The tree builder then spends
  skew on timing, as its log shows (``CTS-0901``: skew 778.8 ps in release 2.0, counted
  from the clock gates' pins), and places the root buffer and the first branches to suit
  it. In release 2.0 the root buffer stands 153 um above the ``clk_core`` pin and the first
  branch 180 um east of the die centre. In release 2.1, whose root cell is a buf_8, the
  root buffer stands near the die centre, so the port's own net runs 640 um with
  0.061 pF in the final extraction (release 2.0: 166 um, 0.018 pF), and the pin's
  capacitance in the slow Liberty view rises from 0.037 to 0.077 pF (integration notes,
  Power recovery). The clock tree stage
  alone on the two placed databases (``make clock-tree-trials``, placement estimates,
  before the SRAM delay buffers and repair) gave these mean arrivals at the slow corner:

  ============ ========== ================= =================
  Release      As built   ``-max_skew 0.2`` ``-max_skew 0.1``
  ============ ========== ================= =================
  2.0          1.597 ns   1.561 ns          1.507 ns
  2.1          1.611 ns   1.625 ns          1.551 ns
  ============ ========== ================= =================

  With a bound of 0.1 ns, release 2.0's root buffer came from 170 to 84 um of the pin
  (Manhattan distance) and its mean arrival 0.090 ns earlier. Release 2.1's root buffer stayed 529 to 639 um from
  the pin in every trial, so its place there comes from the release's tree settings and
  placement, not from the missing bound, and was not traced further. A later derivative
  would bound skew at 0.1 ns in its clock tree settings, check the root buffer's place and
  the port net's length in the stage's report, and judge the tree at global route by the
  SRAM leads, hold and the mean arrival against the chip's reference. None of this was
  carried through routing, and the released layouts keep their trees.
- Release 2.1 has 7.3% more routed wire and 9.3% more wire capacitance than release 2.0.
  The energy unit's in-place ring adds 63.5 mm by design, but the ranking list (54.5 mm,
  with unchanged RTL) and the scan enable tree (30 mm) grew by placement, for reasons not
  traced (record: Release 2.1, Wire length).
- Two spare clusters of releases 2.0 and 2.1 stand in the rows of the channel between the
  profile SRAMs, which are meant for the lower SRAM's read registers, hold buffers and tie
  cells, because their grid points fell inside the upper SRAM's halo. They take 24 small
  cells of about 60 x 416 um of rows.
- Release 2.0's floorplan trials ran the layout tool's flow only: the trial with a channel
  of the two halos alone (40 um) routed without overflow, against the plan's prediction,
  and sign-off was not run on it.
- The floorplan check holds the derivatives' outline to a table entry that repeats their
  settings, and the starting utilization to 64% within half a point; the die and core
  numbers are compared exactly.
- Release 1.1's gated flops land 0.02 to 0.05 ns before the other flops' mean at the
  slow corner, and the change's feedback multiplexers of the three gated registers stay
  in its layout, redundant behind the gates.
- The hand-off's corners differ in wire capacitance alone, as in sign-off, and wire
  resistance is nominal at every corner. The layout tool's extraction gives more wire
  capacitance than sign-off's, so the views' hold slacks are up to 0.07 ns below
  sign-off's (integration notes, Views). The hand-off GDS and stage report hold time
  stamps and run times, so they differ from build to build; the final DEFs do not.

Function and verification
-------------------------

- Releases 1.0, 1.1 and 2.0, and release 2.1's power recovery layout, keep two faults
  that release 2.1's engineering change mends: every Ec/Io reads 8 units (3 dB) low, and
  after a low sample of ``rst_n`` at one edge only both port registers load 1 at edge
  a + 3 and fall only when the clear reaches them (interface document, Ec/Io and Reset).
  Their configurations run the bench as it stood at their release (define
  ``FROZEN_RELEASE``: the model's constant 25, no port check, no run ``ecio_reset``), so
  ``make signoff`` judges their rebuilt layouts as they were signed off. Both checks fail
  on their RTL (record: Release 2.1, engineering change).
- Release 2.1's change adds 8 to the old Ec/Io sum at the entry register's inputs. Its
  gates rely on the sum's range, from -199 to 217 for every register value, to tell the
  zero code apart. Equivalence with the changed RTL proves it, but a later change of the
  Ec/Io logic must be laid out from the RTL, not patched on top of this change.

- Two branches of releases 1.1 to 2.1's RTL cannot be reached: the implicit hold of
  ``named_q`` and of ``valid_q``, since their gated clocks tick only under the enables
  that the hold excludes.
- The restart bit relies on the sender: a window moved against the cell's timing without
  it keeps the old profile, as the window run shows.
- The 24-bit saturation of the non-coherent sum can never act (the interface document
  derives the bound), so its branch is not reachable by any test.
- A four-state simulation of the RTL that starts from unknown registers, or from all
  ones, fires four of the RTL's assertions (code load, dump while draining, profile read
  and write in one bank, insertion during report) in the edges before the bench first
  asserts ``rst_n``, because the state is then arbitrary and the synchronized reset is
  high. The sign-off command's runs start from zero and see none; the project's enable
  share run starts from zero for the same reason.
- ``NUM_CORR`` is 24, the smallest value the architects accept, because the design at 32
  has 36,456 logic cells.

Continuous integration
----------------------

- CI's time rests on the mutant run in the background, which sets it (release records).
  A slower mutant run would leave less margin, and a failing step still waits for the
  mutant run to end.
