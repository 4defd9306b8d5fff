First clock tree and routing
============================

Three runs of the clock tree, routing and final stages on the placement of commit
f84b1fa, then the same flow with renamed scan-enable buffers at commit bc20b26 (the
sign-off netlist reader refused a buffer and a net of one name). Slack at the slow corner
for setup and the worse of slow and fast for hold, 5% derates; insertion delay is the
mean of the 6,461 flop clock pins at the slow corner, spread the latest minus the
earliest flop.

========================= ========== ====== ====== ======== === ================== ============
Run                       Stage      WNS    Hold   Overflow DRC Insertion (spread) Tree buffers
========================= ========== ====== ====== ======== === ================== ============
1, clusters within 60 um  clock tree +0.322 +0.100 \-       \-  1.710 (0.108)      2,432
1                         extracted  +0.722 +0.089 0        0   1.595 (0.139)      \-
2, clusters within 120 um clock tree +0.741 +0.100 \-       \-  1.422 (0.075)      1,556
2                         sign-off   +0.745 +0.040 0        0   1.396 (0.103)      \-
3, SRAM hold margin       extracted  +0.758 +0.078 0        0   1.329 (0.103)      \-
3                         sign-off   +0.748 +0.068 0        0   1.394 (0.107)      \-
========================= ========== ====== ====== ======== === ================== ============

Run 1 to 2. The first tree had 2,432 buffers for 6,466 sinks, and over 1,000 of them
drove three loads or fewer: a cluster diameter of 60 um cut the gated register groups
into small pieces. At 120 um the tree has 1,556 buffers, insertion fell from 1.71 to
1.42 ns, the flop spread from 108 to 75 ps, and cell area by 18,000 um2.

Run 2 to 3. The worst hold at sign-off was +0.040 ns at the fast corner on
``u_capture.wdata_q[49] -> u_snapshot.u_snap2.u_sram/A_DIN[49]`` (SRAM hold 0.374 ns,
the SRAM clock leading by only 0.06 ns), where the flow read about +0.08 ns. The SRAM
clock pins now get 0.05 ns more hold uncertainty in the flow alone, which cost 18 hold
buffers; the SRAM inputs' worst hold at sign-off is now +0.081 ns and the block's worst
+0.068 ns, on ``scan_in[7]`` into the scan path.

Sign-off's timing checks (``--only slack,electrical,clocks``) on run 3:

======= ======= ========= ========
Mode    Corner  Setup     Hold
======= ======= ========= ========
func    slow    +0.748    +0.290
func    typical +2.151    +0.154
func    fast    +2.723    +0.068
shift   slow    +32.93    +0.290
shift   typical +35.65    +0.154
shift   fast    +37.19    +0.068
======= ======= ========= ========

Clock latency 1.394 ns at the slow corner, clock skew 0.107 ns, port skew 0.060 ns,
clock slew 53 ps. Every SRAM clock pin leads the flops' mean by 0.06 to 0.39 ns, within
the 0.5 ns allowed; ``u_snap1`` needed two buffers in front of its clock pin, where the
tree gave it a lead of about 0.6 ns.

The own checks on the final database of bc20b26, with the flow's extracted parasitics:

::

   insertion: flops 1.336 to 1.443 ns (mean 1.396), SRAMs 1.007 to 1.331 ns, limit 2.7 ns: pass
   stages:    E1 +0.839, read +0.875, E2 +1.648 ns; spread 0.808 against 1.628 ns: pass
   scan:      16 chains, 256 bits each through the final netlist, 0 wrong: pass
   reset:     no control output unknown after reset, RTL and final netlist: pass

The global router does not stop on overflow by itself: with every layer's adjustment at
0.97 in a scratch copy it reported overflow and exited 0, so the routing stage stops on
its congestion report. The stricter antenna deck of the closing notes was not run.
