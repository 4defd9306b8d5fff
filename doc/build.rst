Herford-SRCH build and verification
===================================

One checkout builds all four releases of ``srch``, and release 2.1 with the engineering
change with which it is delivered. Each has a build folder, a sign-off configuration and
own checks of its own, and each stage is redone when the content of its inputs changes,
not their dates.

======= =========================== ======================== ================= ================
Release Design                      Layout                   Build folder      Configuration
======= =========================== ======================== ================= ================
1.0     ``rtl/``                    ``flow/``                ``build/flow``    ``srch``
1.1     ``rtl/`` with the clock     an engineering change on ``build/eco``     ``srch-eco``
        gating patch of ``eco/``    1.0's routed database
2.0     1.1's RTL                   ``flow/`` with           ``build/compact`` ``srch_compact``
                                    ``compact/settings.tcl``
                                    and an ECO stage
2.1     2.0's RTL with              ``flow/`` with           ``build/lp``      ``srch_lp``
        ``lp/power_recovery.patch`` ``lp/settings.tcl`` and
                                    the same ECO stage
2.1 ECO 2.1's RTL with              an engineering change on ``build/lp/fix``  ``srch_lp-fix``
        ``eco/fix.patch``           2.1's routed database;
                                    release 2.1 as delivered
======= =========================== ======================== ================= ================

Tools
-----

The project needs the installed sign-off command ``signoff``, the implementation tools
that ``tools/`` names (synthesis, place and route, simulation, equivalence), Verilator,
OpenROAD, Yosys and KLayout, the IHP SG13G2 kit in ``$PDK_ROOT`` and OpenROAD's flow
platforms in ``$FLOW_HOME``. ``tools/README.rst`` gives their versions and which tool runs
each step. Synthesis and layout stages run at eight threads, since their results depend
on the thread count. Sign-off runs take ``THREADS`` (four by default), except those of
``make signoff``, which are pinned at six.

Targets
-------

================================ ====================================================================
Target                           Builds or runs
================================ ====================================================================
``synth`` ... ``final``          release 1.0 stage by stage: ``synth``, ``floorplan``, ``pdn``,
                                 ``place``, ``cts``, ``route``, ``final`` (GDS and picture)
``eco``                          release 1.1: the patched RTL, its synthesis, the change on release
                                 1.0's database (whose final DEF must have its released checksum),
                                 extraction with sign-off's rules, repair where setup misses 0.05 ns
                                 or hold 0.07 ns, GDS and picture
``compact``                      release 2.0: the flow's stages in ``build/compact``, then the ECO
                                 stage on the routed database (extraction, repair with the same
                                 margins, extraction), GDS and picture
``lp``                           release 2.1: the second patch on release 2.0's RTL in ``build/lp``,
                                 its synthesis, the flow's stages and the same ECO stage
``lp-rtl``                       release 2.1's patched RTL and design description, for reading
``lp-fix``                       release 2.1's engineering change: ``eco/fix.patch`` on release
                                 2.1's RTL, its synthesis, the change on release 2.1's database
                                 (whose final DEF must have its released checksum), extraction,
                                 repair with the same margins, GDS and picture
``lp-fix-rtl``                   the changed RTL and its design description, whose bench has the
                                 run ``ecio_reset`` and the specification's Ec/Io constant
``compact-place``, ``lp-place``  the two derivatives through placement
``signoff``                      every release, the five sign-off runs, the checksums and the own
                                 checks (below)
``handoff``                      the views of release 2.1 as delivered in ``build/lp/fix/handoff``;
                                 ``handoff-2.1-base`` those of its power recovery layout,
                                 ``handoff-2.0``, ``handoff-1.1`` and ``handoff-1.0`` the earlier
                                 releases'
``ci``                           the test command
``power-analysis-2.0``           release 2.0's workload power by unit and class
``power-analysis``               the same for release 2.1
``wire-compare``                 routed wire and extracted capacitance of releases 2.0 and 2.1 by
                                 net class and unit
``clock-tree-trials``            the clock tree stage alone on releases 2.0's and 2.1's placed
                                 databases, as built and with a bound on skew
================================ ====================================================================

The own checks run on a final layout: ``own-checks`` (release 1.0), ``own-checks-eco``,
``own-checks-compact``, ``own-checks-lp`` and ``own-checks-lp-fix``. Each runs the stage report of the energy
path, the broadcast fanout report, the insertion delay check, the scan order and shift
simulation, the four-state reset simulation, the clock gating check, the spare case and
equivalence of the final netlist with the release's RTL. Release 2.1's, before and after its change, also run the
insertion delay check at the typical and fast corners against release 2.0's mean arrival,
and its case (``check-arrival-case``). Each check has a bad input in ``tests/cases/`` that
it must refuse, run by a ``-case`` target.

The bench's define ``FROZEN_RELEASE``, which release 1.0's design description sets and
the earlier releases' descriptions inherit, gives the bench as it stood before release
2.1's change: the model adds the released Ec/Io constant 25, and the assertion that the
ports stay closed through a one-edge reset is left out. The description of release 2.1 as
delivered drops the define and adds the run ``ecio_reset``. Its sign-off configuration
plants each mended fault back into the changed RTL (``tests/cases/fix_*.patch``), and the
bench must fail on each.

Sign-off
--------

``make signoff`` rebuilds release 1.0 to GDS, release 1.1 from it, releases 2.0 and 2.1
from their patched RTL's synthesis and release 2.1's change from release 2.1, in about
five minutes. It then runs the five configurations two at a time, each at six threads and
with its log in ``build/signoff/``: ``srch_lp-fix`` and ``srch_lp`` first, since they take
longest, then ``srch``, ``srch-eco`` and ``srch_compact`` as each of the two frees its
place. At six threads a run's tools took up to 10 cores for a few seconds and up to
10.7 GB, and the two runs together peaked at 13.5 cores over a minute and 20.9 GB, on a
machine of 15 cores and 47 GB (record: Release 2.1). Every configuration sets ``patience =
2``, which doubles the time-out of every tool that the sign-off command starts. When the
runs have ended, the target checks the final DEFs of all four releases and of release
2.1's change against their released checksums, runs the own checks and equivalence on
the five final layouts one after another, and ends with release 2.0's checks and cases on
its placed layout. A sampler records the load of each run in ``build/signoff/load.tsv``
and prints its summary at the end. The target fails when any of these fails. It took 72
minutes in the release build of release 2.1's change, whose runs peaked at 11.6 cores over
a minute and 16.7 GB (record: Release 2.1, engineering change).

``make check-release-lp-case`` moves one placed cell of release 2.1's final DEF by a site
and shows the checksum check refusing it, as ``make check-release-case`` does with release
1.0's placed DEF.

Release procedure
-----------------

A release build starts from a clean export of the release commit, without git history and
with an empty build folder, and runs ``make signoff``. When it has ended, ``signoff run
signoff/srch_lp_fix.toml -j 6 --release`` applies the release bars to release 2.1 as
delivered on the same build. It must not start beside ``make signoff``, whose two runs already take the
machine's cores at their peaks. Other long jobs, such as the kit's extra DRC rules (two
threads, up to three cores and 6 GB), run beside the release run, not beside ``make
signoff``. ``make handoff`` then writes the views of release 2.1 as delivered.

Continuous integration
----------------------

CI runs ``.ci/run`` on a clean clone (an empty home, the reference documents read-only
beside it, 180 minutes). It installs what the checks use and calls ``make ci``, which
aims at 20 minutes. The sign-off command's bench, coverage and mutant run on the RTL of
release 2.1 as delivered (``function-lp-fix``) takes most of that time, so it runs in the background, and
these steps run one after another beside it, each printing its time:

* release 1.0's synthesis and flow through placement, which stops on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
* on its placed layout, the floorplan check with its two cases, the broadcast fanout
  report, the stage report, the scan, reset and clock gating checks, each with its case,
  the cases of the SRAM model, the insertion delay check and the release checksums,
  equivalence of the placed netlist with the RTL and the sign-off command's early run;
* the bench on release 1.1's patched RTL (``bench-eco``);
* release 2.1's synthesis and flow through placement, its floorplan check with the
  channel case and the release's two floorplan cases, its scan checks with their cases,
  its placement stage refusing a spare reach of 100 um and an unclocked functional flop,
  equivalence of its placed netlist and its early run.

The background run's output is kept in ``build/ci/function.log`` and printed at the end,
and a failure in either half fails ``make ci``. Its four threads and a layout stage's
eight stay within twelve.

To fit in 20 minutes, CI takes no layout beyond placement. It leaves to ``make signoff``
the clock tree, routing, final and ECO stages, release 1.1's change, the whole sign-off
runs (the bench on releases 1.0 and 2.0's RTL, the simulations of the netlists, and
coverage and mutants of the three earlier releases' RTL among them), the own checks and
equivalence on the final layouts, release 2.0's placed-layout checks and their cases, and
the stage, fanout, reset and clock gating checks on release 2.1's placed layout, which
``make signoff`` runs on its final layout. The cases of release 1.1's change, of release 2.1's change
and of the hand-off check (``make check-eco-case``, ``make check-fix-case``, ``make
check-handoff-case``) run only from their own targets. The run times of CI are in the release records.
