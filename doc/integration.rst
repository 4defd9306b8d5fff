Herford-SRCH integration notes
==============================

``srch`` is delivered as a hard block for a flat placement in the chip. The figures
below are from the latest whole sign-off run recorded in the runs table, on the RTL
revised for the second design review.

Views
-----

================== ===============================================================
View               Content
================== ===============================================================
GDS                the block with the kit's cells and SRAMs, top cell ``srch``
LEF                abstract: size, pins, routing obstructions, supply pins
Liberty            timing views at the slow, typical and fast corners
netlist            the final Verilog netlist, with scan
SPEF               extracted parasitics of the final layout
SDC                the constraints of the ``func`` and ``shift`` modes
================== ===============================================================

``make handoff`` builds them from the final layout into ``build/handoff/`` and checks
them: the LEF's size equals the die and every port is a pin, and each Liberty view
reads back with every port and a clock-to-output arc on every output. The Liberty views
model the ``func`` mode only, and all three corners take the one extracted SPEF of the
layout, so the typical and fast views carry the slow corner's wire RC. The mode SDCs
take their port budgets from the sign-off command's helper (``at_mean_arrival``), which
ties each budget to the mean clock arrival at the block's registers.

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

``clk_core`` enters at the south pin. The block's own tree gives an insertion delay at
the slow corner of 1.38 ns on average (1.33 to 1.42 ns at the flops, 0.92 to 1.26 ns at
the SRAM clock pins, which lead on purpose), 0.87 ns at the typical and 0.59 ns at the
fast corner. The chip's tree must balance the front end and the finger blocks to these
figures; the limit of the specification is 2.7 ns.

Ports
-----

Port budgets count from the block's mean clock arrival at its registers. The front end
may use up to 3.0 ns of the period to deliver ``s_fe_*`` and the DSP up to 4.1 ns for
``m_dsp_tready``; the block's outputs leave its registers within 8.138 - 4.1 ns of the
clock edge. All outputs come from registers, and hold is met with zero input and output
delay. In the ``shift`` mode every port has 10 ns on each side of the 50 ns period.

Each input drives one buffer at its pin. The abstract LEF carries no antenna figures for
the block's pins, so the chip must protect the nets that it routes to the block's inputs
itself, for example with an antenna diode beside each input pin.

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

On the sustained workload (two wakes of 32 cells) the block draws 37.2 mW at the typical
corner, 7.9 mW of it in the SRAMs and 7.8 mW in the clock tree. With the supply fed at
its TopMetal1 pins the static drop inside the block is 1.2 mV (0.10%), so nearly all of
the 3% budget per rail is left for the chip's grid above it.
