First synthesis and the choice of NUM_CORR
==========================================

The specification sets ``NUM_CORR`` after the first synthesis to come nearest 31,000
cells. The RTL of commit 7ba0871 was synthesized at the slow corner with registers
kept, first at the planned 32 correlators and then at 24, the smallest value that the
architects accept. Counts are from the synthesis script's own summary; logic cells leave
out buffers and tie cells.

============== ========== ============ ============== ======= ===========
``NUM_CORR``   cells      logic cells  cell area um2  flops   clock gates
============== ========== ============ ============== ======= ===========
32             38,048     36,456       654,222        7,147   163
24             33,330     31,606       577,130        6,379   147
============== ========== ============ ============== ======= ===========

Each correlator costs about 600 cells (72 flops), more than the plan's 450, and the
ranked list and the energy pipeline together are about 9,100 cells against 5,700
planned. Even at 24 the block is 2% above 31,000 logic cells, so ``NUM_CORR`` is 24,
which gives a search window of 12 chips and a largest window start of 490.

Review finding 6 asks for a run at 32 when the choice is not 32: the bench passed all
eight runs of that commit at 32 in the sign-off command (lock, design, bench; workload
``cell_cycles`` 1,169), and the first placement below was made at 32.

Not done: a smaller RTL at 32 correlators. The delay line could store rI + rQ and
rI - rQ instead of the samples, which would save about 1,500 cells; that changes the
plan's delay line and was left for a later review.
