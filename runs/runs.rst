Runs
====

One row per run that decided something. Slack is at the slow corner (1.08 V, 125 C)
with 5% derates and 0.25 ns setup uncertainty; at placement the parasitics are the
placer's estimates and the clocks ideal. Area is the standard-cell area without macros.
Synthesis slack is the synthesis tool's own estimate before placement. A dash means
that the run did not reach the stage that gives the figure.

=========================== ======= ============ ========= ====== ====== ========= ======== ===== ============
Run                         Commit  Stage        Setup WNS TNS    Hold   Overflow  DRC      Util  Cell area um2
=========================== ======= ============ ========= ====== ====== ========= ======== ===== ============
synthesis, NUM_CORR 32      7ba0871 synthesis    -0.82     \-     \-     \-        \-       \-    654,222
placement, NUM_CORR 32      7ba0871 placement    0.00      0.00   \-     \-        \-       61%   \-
synthesis, NUM_CORR 24      96a6a7f synthesis    -1.22     \-     \-     \-        \-       \-    577,130
placement, NUM_CORR 24      96a6a7f placement    0.00      0.00   0.94   \-        \-       60%   712,460
route, clusters 60 um       f84b1fa routed       0.00      0.00   0.089  0         0        62%   \-
route, clusters 120 um      f84b1fa routed       0.00      0.00   0.040  0         0        62%   \-
route, SRAM hold margin     f84b1fa routed       0.00      0.00   0.068  0         0        61%   \-
sign-off, whole             bc20b26 sign-off     0.00      0.00   0.068  0         0        61%   741,133
make signoff, clean clone   f96e4df sign-off     0.00      0.00   0.068  0         0        61%   741,133
make signoff, clean clone   7664271 sign-off     0.00      0.00   0.068  0         0        61%   741,133
synthesis, review revision  1d7bbba synthesis    +0.02     \-     \-     \-        \-       \-    577,069
placement, review revision  1d7bbba placement    0.00      0.00   1.07   \-        \-       60%   715,505
make signoff, working tree  a48fde7 sign-off     0.00      0.00   0.073  0         0        62%   744,780
sign-off with record        388cdd9 sign-off     0.00      0.00   0.073  0         0        62%   744,780
make signoff, clean clone   f032adc sign-off     0.00      0.00   0.073  0         0        62%   744,780
make signoff, clean clone   67b8216 sign-off     0.00      0.00   0.073  0         0        62%   744,780
release 1.0, clean clone    e7c1431 sign-off     0.00      0.00   0.073  0         0        62%   744,780
change, no repair           5fa8b81 sign-off     0.00      0.00   0.053  0         0        62%   750,630
change with record          207b59e sign-off     0.00      0.00   0.073  0         0        62%   750,637
release 1.1, clean clone    455a146 sign-off     0.00      0.00   0.073  0         0        62%   750,637
compact A, density 0.70     ee69075 routed       0.00      0.00   0.083  0         0        73%   747,781
compact B, 296 rows         ee69075 routed       0.00      0.00   0.091  0         0        72%   744,140
compact A66, density 0.66   ee69075 routed       0.00      0.00   0.102  0         0        73%   747,467
compact A74, density 0.74   ee69075 routed       0.00      0.00   0.086  0         0        73%   743,523
compact C40, channel 40 um  ee69075 routed       0.00      0.00   0.097  0         0        73%   748,516
compact, first sign-off     585b4cb sign-off     0.00      0.00   0.079  0         0        73%   747,781
compact with record         41d0bc3 sign-off     0.00      0.00   0.079  0         0        73%   747,781
release 2.0, clean clone    cc52bc1 sign-off     0.00      0.00   0.079  0         0        73%   747,781
power trial A, 2.0 RTL      71fa5ba routed       0.00      0.00   0.081  0         0        73%   746,353
power trial L1              71fa5ba routed       0.00      0.00   0.098  0         0        73%   749,269
power trial L2              71fa5ba routed       0.00      0.00   0.085  0         0        73%   747,513
power trial L2B             71fa5ba routed       0.00      0.00   0.065  0         0        72%   741,355
power trial L2C             71fa5ba routed       0.00      0.00   0.068  0         0        72%   738,998
power trial L2D             71fa5ba routed       0.00      0.00   0.098  0         0        73%   743,811
power trial L2E             71fa5ba routed       0.00      0.00   0.094  0         0        73%   746,103
power trial L2D1            71fa5ba routed       0.00      0.00   0.091  0         0        72%   741,921
power trial L2D2            71fa5ba routed       0.00      0.00   0.068  0         0        73%   756,060
power trial L2D3            71fa5ba routed       0.00      0.00   0.093  0         0        72%   741,014
power trial L2F             71fa5ba routed       0.00      0.00   0.083  0         0        73%   742,852
power trial L3              e8020e9 routed       0.00      0.00   0.080  0         0        73%   743,944
release 2.1 with record     ffce133 sign-off     0.00      0.00   0.089  0         0        73%   746,165
release 2.1, clean export   b738d54 sign-off     0.00      0.00   0.089  0         0        73%   746,165
load, ``srch_lp`` at 3      b738d54 sign-off     0.00      0.00   0.089  0         0        73%   746,165
load, ``srch-eco`` at 7     17f1527 sign-off     0.00      0.00   0.073  0         0        62%   750,637
release 2.1, second build   38f7012 sign-off     0.00      0.00   0.089  0         0        73%   746,165
2.1 change with record      a4f46c4 sign-off     0.00      0.00   0.089  0         0        73%   746,314
2.1 change, clean export    ae96c7c sign-off     0.00      0.00   0.089  0         0        73%   746,314
2.1 change, second build    3cf062e sign-off     0.00      0.00   0.089  0         0        73%   746,314
=========================== ======= ============ ========= ====== ====== ========= ======== ===== ============

Setup slack was positive in every row from placement on: the worst figures are +0.39 ns
at placement, +0.75 ns after routing and at sign-off, and +0.53 ns at placement and
+0.68 ns at sign-off on the revised RTL and on release 1.1. Hold is the worst of the slow and
fast corners. The DRC column counts the router's violations at the flow's end and the
kit deck's markers at sign-off.

Records:

- First synthesis and the choice of NUM_CORR
- First placement
- First clock tree and routing
- First whole sign-off run
- RTL revision for the second design review
- SRAM read hold in the bench
- Closure on the frozen outline
- Release 1.0
- Release 1.1
- Compact floorplan trials
- Release 2.0
- Power analysis of release 2.0
- Power recovery trials
- Release 2.1
- Release 2.1, engineering change

The RTL was frozen after the first whole sign-off run, at the RTL of commit 96a6a7f. It
was revised once, at commit 1d7bbba, for the cases of the second design review, and the
layout was rebuilt inside the frozen outline.

Release 1.1 is an engineering change on release 1.0's routed database, made by the
scripts of ``eco/`` with the RTL change as a patch. Its rows are the sign-off runs of its
own configuration (``srch-eco``): the first two on the working trees of the named
commits, the first of them before the change had a repair stage.

The compact rows are the floorplan trials of release 2.0, the compact derivative, laid out
afresh from release 1.1's patched RTL at four threads and routed through the flow's final
stage. Their setup slack was +0.49 to +0.85 ns at the final stage and -0.06 to +0.36 ns at
placement, and the frozen outline at density 0.70 was kept. The next two rows are the
sign-off runs of ``srch_compact`` on working trees at eight threads: the first on the
routed database before the derivative had its ECO stage, which passed every check but the
record (no row yet), the second on the ECO stage's output, which repaired nothing
(setup +0.596 ns and hold +0.078 ns on its extraction, margins 0.05 and 0.07 ns) and wrote
the derivative's rows in ``signoff.csv``. The last row is release 2.0's release build.

The power trial rows are the layouts that chose release 2.1's RTL changes and clock tree
settings, each routed through the flow's final stage at eight threads in a scratch
folder and judged by the sign-off command's power check alone. The first eleven ran the
stage scripts of commit 71fa5ba with the trial's RTL and clock tree settings, the last
those of commit e8020e9 with release 2.1's RTL and settings (record: Power recovery
trials). Their hold is the flow's own figure, not sign-off's.
The rows after the power trials are release 2.1's sign-off runs: the run with the record
option on the working tree of ffce133, which wrote its rows in ``signoff.csv``, and its
release build from an export of b738d54. The two load rows are whole sign-off runs on the
build of b738d54, side by side with the sampler running, which measured what a run asks of
the machine at three and seven threads; the second used the configuration of 17f1527, with
``patience = 2``. The next row is ``srch_lp`` in the second release build, from an export
of 38f7012, in which all four configurations passed (record: Release 2.1). The last three
rows are ``srch_lp-fix``, release 2.1's engineering change: its first whole run, with the
record option on the build of a4f46c4, and its runs in the release build of ae96c7c and
in a second build of 3cf062e, both from clean exports, in which all five configurations
passed (record: Release 2.1, engineering change).
