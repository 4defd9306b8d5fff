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
=========================== ======= ============ ========= ====== ====== ========= ======== ===== ============

Records:

- First synthesis and the choice of NUM_CORR
- First placement
