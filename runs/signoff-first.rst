First whole sign-off run
========================

The whole sign-off run (``signoff run signoff/srch.toml -j 12 --record``) on the routed
layout of commit bc20b26, with the kit's main DRC rules (the extra rules are left out, as
at a release of over 10,000 cells). It took 16 minutes and wrote the figures of
``runs/signoff.csv``. A run just before it on the same layout failed only on pending rows
that nothing failed under any more, and on the missing record; the rows were removed.

The first whole run, on the first routed layout (built just before commit bc20b26 from the same stage scripts with the old buffer names), failed.
Its netlist reader stopped on the final netlist:

::

   error run: yosys exited with 1: .../layout/final.v:140527: ERROR: Cannot add cell
     `\scan_en_tree1_1' because a signal with the same name was already created
   fail slow_1p08V_125C: 758 of 39794 loaded nets have no or partial parasitics
     (unrouted or open?): scan_en_tree1_1, scan_en_tree1_10, ...
   error run: signoff itself failed (AttributeError("'NoneType' object has no
     attribute 'begin_shapes_rec'")); see .../lvs.traceback

The scan-enable tree's buffers and nets had the same names, so every check that reads
the final netlist (rtl, structure, equiv, crossings, gatesim, power, ir) could not run,
the parasitics of those nets were not matched, and LVS crashed. The buffers were renamed
(and the SRAM clock delay nets with them, which could clash the same way); on the
rebuilt layout every one of those checks passed, LVS included, so the crash is not
listed as a fault of the command.

Verdict lines of the run on bc20b26, as printed:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  placement    3 of 3 items passed, 75 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  bench        12 of 12 items passed, 101 s
   PASS  antenna      1 of 1 items passed, 120 s
   PASS  crossings    4 of 4 items passed, 126 s
   PASS  macros       11 of 11 items passed, 156 s
   PASS  parasitics   3 of 3 items passed, 194 s
   PASS  electrical   19 of 19 items passed, 195 s
   PASS  slack        39 of 39 items passed, 199 s
   PASS  corners      12 of 12 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  gatesim      18 of 18 items passed, 368 s
   PASS  exceptions   3 of 3 items passed, 407 s
   PASS  constrained  19 of 19 items passed, 407 s
   PASS  clocks       10 of 10 items passed, 408 s
   PASS  sdc          20 of 20 items passed, 408 s
   PASS  power        3 of 3 items passed, 413 s
   PASS  routing      6 of 6 items passed, 558 s
   PASS  ir           2 of 2 items passed, 562 s
   PASS  mutants      2 of 2 items passed, 615 s
   PASS  rtl          7 of 7 items passed, 770 s
   PASS  lvs          11 of 11 items passed, 901 s
   PASS  drc          3 of 3 items passed, 970 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures from its report:

=================================== ==============================
Figure                              Value
=================================== ==============================
setup slack, func, slow             +0.748 ns
hold slack, func, fast              +0.068 ns
setup / hold, shift, slow / fast    +32.93 / +0.068 ns
clock latency, skew, slew           1.394 ns, 0.107 ns, 53 ps
port skew                           0.060 ns
power on the workload (typical)     37.07 mW
static IR drop                      0.07% (0.9 mV)
coverage                            100% of lines, 99.6% of branches
mutants caught                      96.7% of 30, 95% of 20 in control logic
DRC markers, router violations      0, 0
die, core                           2.264 mm2, 2.198 mm2
utilization                         61.5%
=================================== ==============================

Notes that the run printed and that bear on the result: the RTL check compared only with
``scan_en`` and ``scan_mode`` low and left the scan outputs out; 203 of its 20,582 compare
points rest on 20,000 random cycles; the SRAMs are black boxes to DRC and LVS; two
mutants survive (an SRAM wrapper's read enable during writes).

The own checks on the same layout pass: insertion delay 1.336 to 1.443 ns at the flops
against 2.7 ns, stage spread 0.808 ns against 1.628 ns, scan shift through all 16 chains,
and no control output unknown after reset. Equivalence of the final netlist with the
RTL passes in two steps.

Clean rebuild
-------------

``make THREADS=8 signoff`` in a fresh clone of commit f96e4df, with an empty build
folder and an empty home, rebuilt the block from the RTL to GDS and ran the whole
sign-off, the own checks and equivalence in 21 minutes. The final DEF is byte-identical
to the one signed off above (the GDS differs only in the date that the stream writer
puts in its header), and the run compares its figures with ``runs/signoff.csv``:

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   spread 0.808 ns, limit 1.628 ns (20% of 8.138 ns)
   stage_report: pass
   insertion_delay: pass
   scan_shift: every chain shifts its pattern through in exactly its length
   reset: s_fe_tready 1, m_dsp_tvalid 0, m_dsp_tlast 0, known at every check in and after reset

The equivalence check then proved the synthesized netlist equal to the RTL and the final
netlist equal to the synthesized one (exit status 0 in both steps).

The same clean rebuild of commit 7664271, whose scan check also compares every chain
with its stitched order, built the same final DEF and ended the same way, with
``scan_order: every chain follows build/flow/scan_chains.txt`` among the own checks
(``make signoff`` exit status 0, 22 minutes).
