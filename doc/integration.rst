Herford-SRCH integration notes
==============================

``srch`` is delivered as a hard block for a flat placement in the chip. Four releases
build from one checkout. Release 2.1, ``srch_lp``, is release 2.0 with less power, in
release 2.0's outline with its pins, macros and clock arrival, and it is delivered with
an engineering change, ``srch_lp-fix``, that corrects its Ec/Io scale and its ports
after a one-edge reset. Release 2.0, commit
cc52bc1, is the compact derivative ``srch_compact``: release 1.1's design laid out afresh
in a die of 1,692.96 x 1,137.78 um. Release 1.1 (commit 455a146) is an engineering change
on release 1.0 (commit e7c1431): three more registers behind clock gates and 33 clusters of
spare cells, with the outline, pins, ports and every cell of release 1.0 unchanged. All
four have the same ports, modes, corners and duties of the chip. The sections up to Spare
cells describe release 1.1, with figures from its release build (the release 1.1 record in
``runs/``), and the last two sections give release 2.0's and release 2.1's outline, pins,
macros, views and figures.

Views
-----

``make handoff`` builds release 2.1's views from the final layout of its engineering change
into ``build/lp/fix/handoff/``, ``make handoff-2.1-base`` those of its power recovery layout
before the change into ``build/lp/handoff/``, ``make handoff-2.0`` release 2.0's into
``build/compact/handoff/``, ``make handoff-1.1`` builds release 1.1's from the change's final
layout into ``build/eco/handoff/``, and ``make handoff-1.0`` builds release 1.0's from its
final layout into ``build/handoff/``. The four sets have the same files. Corner names are those of the kit's
libraries, and a dash means that the view holds for every corner or mode.

================================== ======= ===== ===============================================
File                               Corner  Mode  Source
================================== ======= ===== ===============================================
``srch.gds``                       \-      \-    final layout with the kit's cells and SRAMs,
                                                 top cell ``srch``
``srch.lef``                       \-      \-    abstract of the final layout: size, pins with
                                                 antenna figures, obstructions, supply pins
``srch.v``                         \-      \-    final netlist with scan, without fill cells
``srch_fill.v``                    \-      \-    final netlist with fill cells, for LVS at the top
``srch_slow_1p08V_125C.spef``      slow    \-    extraction of the final layout, capacitance
                                                 x 1.12
``srch_typ_1p20V_25C.spef``        typical \-    extraction of the final layout
``srch_fast_1p32V_m40C.spef``      fast    \-    extraction of the final layout, capacitance
                                                 x 0.88
``srch_func_slow_1p08V_125C.lib``  slow    func  final ``func`` SDC, slow SPEF
``srch_func_typ_1p20V_25C.lib``    typical func  final ``func`` SDC, typical SPEF
``srch_func_fast_1p32V_m40C.lib``  fast    func  final ``func`` SDC, fast SPEF
``srch_shift_slow_1p08V_125C.lib`` slow    shift final ``shift`` SDC, slow SPEF
``srch_shift_typ_1p20V_25C.lib``   typical shift final ``shift`` SDC, typical SPEF
``srch_shift_fast_1p32V_m40C.lib`` fast    shift final ``shift`` SDC, fast SPEF
``srch_func.sdc``                  \-      func  final ``func`` SDC
``srch_shift.sdc``                 \-      shift final ``shift`` SDC
``stage_report.rpt``               slow    func  energy path stages on the slow SPEF
``fanout_report.rpt``              \-      \-    broadcast fanout of the final DEF
================================== ======= ===== ===============================================

Every corner's SPEF is extracted from the final database with the kit's nominal OpenRCX
rules (``IHP_rcx_patterns.rules``) and the cut resistances of the kit's technology LEF
(22 ohm per contact, 20 ohm per Via1 to Via4, 4 ohm per TopVia1, 2.2 ohm per TopVia2). The
slow and fast SPEFs scale every capacitance through their ``*C_UNIT``, as the sign-off
command's parasitics do, and resistance is nominal at every corner. The kit's minimum and
maximum OpenRCX rule files are not used, because sign-off does not use them. The flow's
own ``final.spef`` is extracted with the flow's lower via resistances and is not handed
over.

Each Liberty view is written in a timer session of its own from its corner's libraries
and SPEF and its mode's final SDC. The fast views take the SRAMs' -55 C libraries. The
final ``func`` SDC is the one that the flow's final stage writes: ``func.sdc`` with the
port budgets tied to a reference register and the clock propagated. The hand-off writes
the final ``shift`` SDC in the same way from ``shift.sdc``, in a session with both corners
loaded and the tree built, and gives the same file as the final stage when it is run on
``func.sdc``. The views leave the port drivers of ``environment.sdc`` out, because the SDC
names the slow library's buffer and a view would add its delay at every corner, so the
chip's own SDC must set the drivers. The committed mode SDCs take their port budgets from
the sign-off command's helper (``at_mean_arrival``), which ties each budget to the mean
clock arrival at the block's registers. The handed-over SDCs are the final ones, in which
the helper's result stands as a reference register's clock pin, so they need no helper.

The sessions that wrote the views report these worst slacks, with 5% derates and the
uncertainties of the mode.

======= ======= ========== =========
Mode    Corner  Setup (ns) Hold (ns)
======= ======= ========== =========
func    slow    +0.651     +0.282
func    typical +2.088     +0.140
func    fast    +2.673     +0.063
shift   slow    +32.677    +0.282
shift   typical +35.448    +0.140
shift   fast    +37.047    +0.063
======= ======= ========== =========

On release 1.0's views the worst hold path was the same in both modes, from
``scan_in[9]`` into the scan input of a profile read register, and release 1.1's views
give the same worst hold. Hold is 0.01 to 0.07 ns below the sign-off command's figures
for the same layout, and setup differs by less than 0.04 ns in the ``func`` mode. Sign-off
extracts with its own tool, which gives 3.6% less wire capacitance, and ties the port
budgets to a reference register that it chooses in its own session.

``make handoff`` checks the views before it ends:

- The LEF's size equals the die, and every port is a pin on its layer.
- Read back into OpenDB, every signal pin of the LEF carries an antenna figure, equal to
  the gate and diffusion areas on its net in the layout, and the supply pins carry none.
- Each of the six Liberty views reads back with every port and a clock-to-output arc on
  every output.
- Each SPEF reads back with every net that has a load annotated, and the total wire
  capacitance falls from the slow to the typical to the fast corner.

``make check-handoff-case`` shows the antenna, Liberty and SPEF checks refusing damaged
copies of the views. The stage and fanout reports fail the target when the energy path's
spread or a broadcast register's fanout exceeds its limit.

Duties of the chip
------------------

The block relies on the chip for the following. Each is described in its own section
below or in the interface document.

============================ ================================================================
Duty                         What the chip must do
============================ ================================================================
clock balancing              build its tree for ``clk_core`` to the block's insertion delay
                             (mean 1.37 ns at the slow corner, 0.87 ns typical, 0.59 ns fast),
                             so that the front end and the finger blocks meet the port budgets
reset                        hold ``rst_n`` low for at least two edges of a running clock
null packet                  send a null packet (type 0, one word with TLAST) first on the
                             front-end stream after every reset, or at the start of every wake
restart bit                  set the restart bit of a timing entry whenever a cell's window
                             moves against its timing (interface document, front-end
                             packets), since the block cannot see such a move
first-record flag            let the DSP drop an open packet when a record with the
                             first-record flag arrives
antenna protection           run its antenna check with the abstract's gate and diffusion
                             areas and protect the nets that it routes to the block's pins
port drivers                 set the drivers of the block's inputs in its own SDC, because the
                             Liberty views leave them out
TopMetal2 and supply         keep TopMetal2 for its own grid and join the block's TopMetal1
                             supply straps from it; the block draws nothing on TopMetal2
fill and density             place metal and active fill over the block and check density with
                             the block in place, because the block carries filler cells only
                             and its density was not checked
============================ ================================================================

Outline and pins
----------------

The die is 1,837.44 x 1,232.28 um (2.264 mm2) and the core 1,817.28 x 1,209.60 um. The
front-end stream's pins lie on the west edge, the DSP stream's on the east edge, and the
clock, reset, scan enable, scan mode and the 32 scan pins on the south edge, between the
snapshot SRAM and the profile SRAMs. Pins are on Metal3 on the west and east edges and
on Metal2 on the south edge.

Signals use Metal1 to Metal5 only. The supply pins ``VDD`` and ``VSS`` are the block's
TopMetal1 straps (2.2 um wide, 75.6 um pitch, running north to south over the whole
core). TopMetal2 is free over the whole block for the chip's grid and routing, which
joins the block's straps from TopMetal2.

Clock
-----

``clk_core`` enters at the south pin. The block's own tree gives a mean clock arrival at
its registers of 1.37 ns at the slow corner, 0.87 ns at the typical and 0.59 ns at the
fast corner (the sign-off command's figure). With the 5% late derate at the slow corner
the flops see 1.37 to 1.49 ns and the SRAM clock pins, which lead on purpose, 0.97 to
1.33 ns (insertion delay check on the slow corner's SPEF). Release 1.1's new gates land
their flops within the flops' range. The chip's tree must balance the front end and the finger blocks to these
figures; the limit of the specification is 2.7 ns.

Ports
-----

Port budgets count from the block's mean clock arrival at its registers. The front end
may use up to 3.0 ns of the period to deliver ``s_fe_*`` and the DSP up to 4.1 ns for
``m_dsp_tready``; the block's outputs leave its registers within 8.138 - 4.1 ns of the
clock edge. All outputs come from registers, and hold is met with zero input and output
delay. In the ``shift`` mode every port has 10 ns on each side of the 50 ns period.

Each input drives one buffer at its pin. The abstract gives each input pin the gate area
on its net (0.18 to 1.45 um2) and each output pin the diffusion area of its driver
(0.71 um2), taken from the cells' LEF, so the chip's antenna check can judge the nets
that it routes to the block. ``scan_mode`` also carries the diffusion area (2.02 um2) of
the antenna diode on its net.

Reset and start-up
------------------

``rst_n`` may come from an asynchronous source. The block samples it with a two-flop
synchronizer, for assertion and release, so it needs no timing at the chip level, but
it must stay low for at least two clock edges and the clock must run while it is low.
Both streams close two edges after ``rst_n`` is first sampled low and the rest of the
block is cleared one edge later, so a transfer on either stream is either completed
before the reset or not made. After each reset the block discards input words up to
and including the next TLAST, so the front end sends a null packet (one header word of
type 0 with TLAST) first after every reset, or at the start of every wake. The DSP
drops an open packet when it sees a record with the first-record flag.

Test
----

``scan_mode`` is static in test and bypasses the reset synchronizer; ``scan_en`` shifts
16 chains of 404 or 405 flops from ``scan_in[i]`` to ``scan_out[i]`` at up to 20 MHz. The
chains are ordered by placement; the final netlist gives their order.

Power
-----

On the sustained workload (two wakes of 32 cells) the block draws 36.7 mW at the typical
corner, 7.9 mW of it in the SRAMs and 7.6 mW in the clock tree (37.2 and 7.8 mW in release
1.0). With the supply fed at
its TopMetal1 pins the static drop inside the block is 1.2 mV (0.10%), so nearly all of
the 3% budget per rail is left for the chip's grid above it.

Spare cells
-----------

Release 1.1 holds 33 clusters of spare cells for later changes in metal alone: 8 columns
by 4 rows over the band between the macro rows and one cluster in the south pin gap, so
that every cell lies within about 150 um of a cluster. Each cluster has an inverter,
buffer, NAND2, NOR2, AND2, OR2, XOR2, MUX2 and a scan flop with reset (sg13g2_sdfrbp_1),
297 gates and flops in all, and three sg13g2_tielo cells that tie every input low. The
flop is held in reset with its clock tied low, on no scan chain. Outputs are open.

Instances are named ``spare_CLUSTER_KIND`` (``spare_r2c5_nand2``, ``spare_x0_dff``) and their
tie nets ``spare_CLUSTER_tieloN_net``, so a change script finds them by query. A spare gate
is used by taking its inputs off the tie net and wiring them and its output in metal. A
spare flop used as a register needs a clock from a leaf of the tree (at most eight loads
a net) and a reset from the block's reset tree. The spares appear in the netlists and the
GDS. Release 1.1's abstract and mode SDCs are byte-identical to release 1.0's.

Compact derivative (release 2.0)
--------------------------------

Release 2.0, ``srch_compact``, is release 1.1's design laid out afresh in a smaller outline.
Its ports, port budgets, pin layers, supply pins, modes and corners are those of release
1.1, and so are the duties of the chip above. The outline, the pin positions, the macro
arrangement, the clock tree and the spare clusters are its own, so its timing, clock
arrival and power come from its own release build and are given in its release record.

Outline and pins of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 1,692.96 x 1,137.78 um (1.926 mm2) and the core 1,672.80 x 1,115.10 um, with the
core's corner at (10.08, 11.34) um as in release 1.0. Pins keep their edges and layers, and
the pin placer sets each one's position within the span of its group, so the positions
differ from release 1.1's. The abstract gives them.

====== ============================================== ===== ====== ======================
Edge   Pins                                           Count Layer  Span (um)
====== ============================================== ===== ====== ======================
west   ``s_fe_*``                                     19    Metal3 y 242.68 to 895.10
east   ``m_dsp_*``                                    35    Metal3 y 534.02 to 895.10
south  ``clk_core``, ``rst_n``, ``scan_en``,          36    Metal2 x 834.56 to 1,226.24
       ``scan_mode``, ``scan_in[*]``, ``scan_out[*]``
====== ============================================== ===== ====== ======================

The east span starts above the stacked profile SRAMs, and the south span is the gap
between ``u_snap2`` and the stack. The supply pins are TopMetal1 straps of release 1.1's
width and pitch over the smaller core, and TopMetal2 stays free for the chip.

Macro arrangement of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The snapshot SRAMs ``u_snap0`` and ``u_snap1`` stand in the north-west and north-east
corners and ``u_snap2`` in the south-west corner, as in release 1.0. The profile SRAMs
``u_prof0`` and ``u_prof1`` are stacked in the south-east corner, ``u_prof0`` below, with
100 um between them for the lower one's read registers. Every macro stands 20 um inside
the core's edge. The Herford-SRCH specification gives the positions and their derivation
(Compact derivative, Macro arrangement).

Views of release 2.0
~~~~~~~~~~~~~~~~~~~~

The hand-off writes the same files as for release 1.1 (see Views above) from the
derivative's final layout, the output of its ECO stage, into ``build/compact/handoff/``,
with the same corners, modes, extraction rules and read-back checks. The abstract differs
from release 1.1's in its size, pins and obstructions. The release record gives the views'
checksums. The sessions that wrote release 2.0's views in its release build report these
worst slacks:

======= ======= ========== =========
Mode    Corner  Setup (ns) Hold (ns)
======= ======= ========== =========
func    slow    +0.596     +0.274
func    typical +2.166     +0.146
func    fast    +2.733     +0.066
shift   slow    +32.525    +0.277
shift   typical +35.355    +0.146
shift   fast    +36.983    +0.066
======= ======= ========== =========

Release 2.0's clock arrives later than release 1.1's: the mean arrival at its registers is
1.52 ns at the slow corner, 0.98 ns typical and 0.66 ns fast (sign-off), so the chip's tree
must be balanced to these figures for release 2.0.

Spare cells of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 holds 34 clusters of the same cells as release 1.1: 32 on a grid of 8 columns
by 4 rows over the band and 2 in the south pin gap, with every cell within 155 um of a
cluster. Names follow release 1.1's pattern, with the gap clusters named ``g0`` and ``g1``
(``spare_g0_dff``, ``spare_g0_tielo1_net``). Two of the grid's clusters stand in the rows
between the profile SRAMs and two just above the stack, where the grid points fell inside
a macro's halo.

Power recovery (release 2.1)
----------------------------

Release 2.1, ``srch_lp``, is release 2.0 with 12.8% less power on the workload. Its ports,
port budgets, pin layers, supply pins, modes, corners and duties of the chip are release
2.0's, and so are its die, core, macro arrangement and spare grid. Its pins stand at
release 2.0's positions exactly, so its abstract differs from release 2.0's only inside
the outline (obstructions and antenna figures), and a chip routed to release 2.0 takes it
without moving a wire to the block's pins.

Power and clock arrival of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the sustained workload the block draws 31.7 mW at the typical corner (release 2.0:
36.4 mW), 22.05 uJ over the workload's 694.8 us, with 7.9 mW in the SRAMs and 5.2 mW in the
clock tree. The static drop inside the block is 1.1 mV (0.09%).

The mean clock arrival at the registers is 1.55 ns at the slow corner, 0.96 ns typical and
0.62 ns fast (sign-off), within 0.04 ns of release 2.0's 1.52, 0.98 and 0.66 ns, so a chip
whose tree was balanced to release 2.0 needs no change for the block's own arrival. The
SRAM clock pins lead the registers' mean by 0.07 to 0.42 ns at every corner, as in
release 2.0.

The ``clk_core`` pin is a heavier load than in release 2.0. The block's root clock
buffer stands near the die centre, so the pin's net runs 640 um inside the block, and the
slow Liberty view gives the pin 0.077 pF against release 2.0's 0.037 pF. The chip's clock
driver must be sized for it, and the chip's tree balanced with that load. The arrival
figures above are measured from the pin and do not include the driver's delay.

Engineering change of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is delivered with an engineering change on its power recovery layout, which
adds 13 gates and moves, resizes or removes no cell. Its LEF is byte for byte the power
recovery layout's, and its clock tree, port timing and power are those of that layout, so
a chip built for it takes the changed block as it stands. Two behaviours change at the ports:

- Every Ec/Io record reads 8 units (3 dB) higher than releases 1.0 to 2.0 and the power
  recovery layout give for the same signal, and now meets its definition: a lone clean
  CPICH reads 0. Reselection thresholds of the DSP that were set against an earlier
  release's readings must move by 8.
- After ``rst_n`` is sampled low at one edge only, both ports stay low from two edges
  after that edge until the logic leaves reset, as after a longer reset.

Views of release 2.1
~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the same files as for release 1.1 (see Views above) from the final
layout of release 2.1's engineering change into ``build/lp/fix/handoff/``, with the same
corners, modes, extraction rules and read-back checks. The release record gives the
views' checksums. The sessions that wrote the views report these worst slacks, equal to
those of the power recovery layout's views but for 1 ps of shift setup at the fast corner:

======= ======= ========== =========
Mode    Corner  Setup (ns) Hold (ns)
======= ======= ========== =========
func    slow    +0.702     +0.277
func    typical +2.127     +0.154
func    fast    +2.695     +0.076
shift   slow    +32.637    +0.277
shift   typical +35.503    +0.154
shift   fast    +37.125    +0.076
======= ======= ========== =========

The views' hold at the fast corner is 0.013 ns below sign-off's +0.089 ns, since the
layout tool's extraction gives more wire capacitance than sign-off's (Views above).
