First placement
===============

The first placement of the full design, at commit 96a6a7f (``NUM_CORR`` = 24), through
``make place``: synthesis, floorplan, power grid, scan swap, global placement, cloning of
the broadcast registers, scan stitching, port buffers, design repair and detailed
placement, on four threads. An earlier run at ``NUM_CORR`` = 32 (commit 7ba0871) had a
core of 1,876.80 x 1,247.40 um, 110 register copies and a worst setup slack of
+0.36 ns.

================================== =============================================
Figure                             Value
================================== =============================================
die                                1,837.44 x 1,232.28 um
core                               1,817.28 x 1,209.60 um (1.502:1), 2,198,182 um2
starting utilization               54.00% (577,290 um2 of cells, 609,747 of macros)
utilization after scan and repair  60%
south pin gap between halos        79.5 um
scan                               16 chains of 403 and 404 flops, 945 buffers on ``scan_en``
cloning                            5 registers (``u_seq.dump_q`` and the four code-chip
                                   registers) into 82 copies; largest fanout 32 sink pins
setup, slow corner                 WNS 0.00, TNS 0.00, worst slack +0.39 ns
hold, ideal clocks                 +0.94 ns
``check_setup``                    clean
================================== =============================================

The five worst setup paths all start at a code-chip register, or at the energy entry
register, and end in a correlator's dump register or the non-coherent ring:

::

   0.39  u_codegen.chip_q_q[1]$_DFF_P__clone5 -> u_corr_array.g_corr[20].u_corr.dump_i_q[17]
   0.43  u_codegen.chip_q_q[1]$_DFF_P__clone5 -> u_corr_array.g_corr[23].u_corr.dump_q_q[17]
   0.48  u_codegen.chip_i_q[0]$_DFF_P__clone6 -> u_corr_array.g_corr[16].u_corr.dump_i_q[17]
   0.48  u_codegen.chip_q_q[1]$_DFF_P__clone5 -> u_corr_array.g_corr[9].u_corr.dump_i_q[17]
   0.51  u_energy.e0_i_q[8]$_DFF_P_ -> u_energy.ring_q[23][2]

   0.52    0.52 ^ u_codegen.chip_q_q[1]$_DFF_P__clone5/Q (sg13g2_sdfrbpq_1)
   ...     1.83 v rebuffer7045/X (sg13g2_buf_2)              chip broadcast, 1.31 ns
   ...     7.14 v u_corr_array.g_corr[20].u_corr.dump_i_q[17]$_DFF_P_/D
   -0.25   7.89   clock uncertainty
   -0.36   7.53   library setup time
            0.39   slack

The correlator's path is the chip's broadcast (1.3 ns through the copy and three
buffers), the sign selection of the two sample terms and an 18-bit three-input add into
the accumulator or the dump register, about 5.3 ns of logic. It meets the period here
with ideal clocks; the clock tree's skew and the extracted wires of routing
will take part of the 0.39 ns, so this path is the first to watch.

Synthesis alone estimated -1.22 ns on the slot power sum of the capture unit (a square
and a 28-bit accumulate in one cycle); after placement and design repair it has more than
0.5 ns of slack.

The flow's own checks were each seen to fail once on a bad input in a scratch copy of
the repository: a constraint on a port that does not exist (the floorplan stage stops on
the timer's warning), a removed output delay (``check_setup`` is not clean), a macro moved
off the manufacturing grid, and supply pins left unconnected. The floorplan check refuses
its committed bad case (a mirrored north macro and a cell in a halo), and the fanout
report refuses the design before cloning (the dump strobe reaches 1,704 sink pins, each
code chip 220).

Not checked at this stage: the clock tree, routing, extracted parasitics, the fast
corner, the shift mode's timing at placement, IR drop, DRC and LVS.
