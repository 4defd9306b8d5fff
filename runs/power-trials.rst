Power recovery trials
=====================

Twelve trial layouts chose release 2.1's RTL changes and clock tree settings. Each ran
the flow's stages to the final stage in a scratch folder with release 2.0's settings
and, where a row says so, other clock tree settings, at eight threads, and each final
DEF went through the sign-off command's power check alone (``signoff run ... --only
power``, with a scratch configuration that named the trial's DEF, netlist and RTL and was
otherwise ``srch_compact``'s). No trial ran the ECO stage or a whole sign-off, so their
slack and clock arrival are the flow's own estimates after the final stage, and only
their power is a sign-off figure. Release 2.0's final stage, for comparison, read setup
+0.745 ns and hold +0.083 ns, with a mean arrival at the flops of 1.597 ns at the slow
corner and 0.776 ns at the fast one.

RTL of the trials:

* 2.0: release 2.0's patched RTL;
* 2.1a: release 2.1's changes 1, 2, 3, 4 and 6 of the power analysis, with the SRAM read
  enable (change 5) as well;
* 2.1b: the same without change 5;
* 2.1c: 2.1b with the dump strobe's gate (change 9), which is release 2.1's RTL.

Clock tree settings are the root buffer, the buffer list and the cluster diameter in um
(clusters of eight throughout); release 2.0's are buf_16, buf_4/8/16 and 120.

===== ===== ======================== ======== ====== ====== ========== ========== =========
Trial RTL   Tree                     Clock    Setup  Hold   Arrival    Arrival    Power mW
                                     buffers  ns     ns     slow ns    fast ns
===== ===== ======================== ======== ====== ====== ========== ========== =========
A     2.0   16, 2/4/8, 120           1,707    +0.621 +0.081 1.677      0.766      35.524
L1    2.1a  16, 4/8/16, 120          1,655    +0.817 +0.098 1.554      0.752      28.152
L2    2.1b  16, 4/8/16, 120          1,564    +0.934 +0.085 1.535      0.719      33.015
L2B   2.1b  8, 2/4/8, 120            1,640    +0.881 +0.065 1.547      0.690      32.288
L2C   2.1b  4, 2/4, 120              1,882    +0.879 +0.068 2.076      0.903      31.709
L2D   2.1b  8, 4/8, 120              1,502    +0.706 +0.098 1.604      0.716      32.253
L2E   2.1b  16, 2/4/8, 120           1,674    +0.911 +0.094 1.602      0.761      32.771
L2D1  2.1b  8, 4/8, 200              1,261    +0.918 +0.091 1.528      0.677      32.592
L2D2  2.1b  8, 4/8, 60               2,502    +0.848 +0.068 1.591      0.708      33.722
L2D3  2.1b  8, 4/8, 120, recovery    1,502    +0.599 +0.093 1.604      0.716      32.180
L2F   2.1b  4, 4/8, 120              1,529    +0.657 +0.083 1.719      0.753      32.502
L3    2.1c  8, 4/8, 120              1,680    +0.769 +0.080 1.612      0.724      31.830
===== ===== ======================== ======== ====== ====== ========== ========== =========

SRAM read enable
----------------

L1 read 28.152 mW, 8.2 mW below release 2.0, far beyond the 3.67 mW that the analysis
bounds its RTL changes to. By class, the snapshot SRAMs read 2.784 mW where release 2.0's
read 7.659 mW with the same reads, and the profile SRAMs 0.008 mW where 2.0's read
0.254. The Liberty charges ``A_CLK`` 68.90 pJ an edge under ``A_MEN & !A_WEN & A_REN``,
and the power check weighs that energy by the probability of the condition, which it
forms from each pin's own duty as if the pins were independent. With ``A_REN`` tied to
``!A_WEN`` that product is close to the true share of reads, since ``A_REN`` is high in
nearly every cycle. With ``A_REN`` high only in reads it becomes P(MEN) x P(REN), the
square of the read share, which is 0.38 or less on each bank, so the reads count a third
of their energy or less. The saving that the change really gives is the idle edges' 0.174
mW. Taking it would put a figure 4.9 mW below the design's true power into the record,
so the change was dropped (L2 onwards) and the power check keeps measuring the design.

Clock tree
----------

L2 against release 2.0 shows the RTL changes 1 to 4 and 6: 3.38 mW less, of the 3.50 mW
bounded. The tree's settings then gave up to 1.3 mW more. The cell that the tree builder
puts at the root also goes at the root of every clock gate's branch, so buf_8 in place of
buf_16 there (L2D, 169 of them) and no buf_16 further down saved 0.76 mW. Adding buf_2 to
the list saved nothing more (L2B) and put the fast corner's arrival 0.086 ns before
release 2.0's.
buf_4 at the root (L2C, L2F) saved 0.5 mW in L2C but made the slow arrival 0.12 to
0.48 ns later, beyond the 0.1 ns that release 2.1 may move. Wider clusters (L2D1) gave
fewer buffers and 0.34 mW more, narrower ones (L2D2) 1.47 mW more.
The tree stage's power recovery on top of L2D (``repair_timing -recover_power 100
-setup_margin 0.3``) resized 1,933 cells down and 1,001 up for 0.07 mW, at 0.107 ns of setup slack,
and was not taken. L2D's settings (buf_8 at the root, buf_4 and buf_8 below, 120 um)
are release 2.1's (``lp/settings.tcl``).

The dump strobe's gate took L2D's 32.253 mW to 31.830 mW (L3), 0.42 mW, more than its
bound of 0.31 mW. By unit, the parser and sequencer fell by 0.31 mW and the clock root by
0.40 mW, since the root's buffers that reached the strobe's 55 flops in every cycle now
sit below the gate, which passes 1,152 edges. The other units' clock cells rose by 0.29 mW
in the tree built anew.

What was not checked
--------------------

The trials' slack, hold and arrival are the flow's estimates, not sign-off's, and the
trials were not checked for DRC, LVS, IR drop or the bench on their netlists. The power
check of each trial ran the workload on the trial's final netlist and passed its own
activity items. Release 2.1's figures come from its own build (release 2.1 record).
