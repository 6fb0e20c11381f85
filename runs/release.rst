Release 1.1: make rules and a build from an empty folder
========================================================

Release 1.0 was signed off in a clone whose build folder already held the
stage outputs of the third pass. From an empty build folder ``make signoff``
ran every stage up to the leakage-recovery ECO and then stopped, after
8,448 s::

   make: *** No rule to make target 'build/leakage/fragaria_mmvd.gds', needed by 'build/views/fragaria_mmvd.gds'.  Stop.

The views read the leakage stage's GDS and extraction, but the leakage
rule named only its database as its target, so make did not know that the
stage writes them. The ECO, final, route and placement rules had the same
gap, hidden because the files happened to be written together.

Fix
---

Every file that a stage writes and a later rule or a sign-off configuration
reads is now a grouped target of the stage's rule (``&:``): the placement's
DEF and netlist, the route's DEF, the final stage's netlist and extraction,
the ECO stage's DEF, netlist, GDS and extraction, and the leakage stage's
DEF, netlists, extraction and GDS (commit 68f023a). ``make signoff`` and
``make signoff-leakage`` name every file that their configurations, faults
and own checks read. The own checks are called through ``OWN_MAKE`` instead
of ``$(MAKE)``, because make runs any recipe line that names ``$(MAKE)``
even under ``-n``, and that line also starts the sign-off run.

CI now starts with ``make ci-rules``, a dry run of both sign-off targets in
a copy of the checkout's tracked files with no build folder. Make fails on
any file that a rule needs and no rule makes. On the release 1.0 tree
(``git archive f8ea47c``, ``make -n signoff signoff-leakage``) it failed
with the message above, exit 2. On 68f023a it passed, with 76 lines of
``make -n`` output that list every stage from synthesis to the views.

Build from an empty folder
--------------------------

A fresh clone at 68f023a with ``build/`` linked to a new, empty folder ran
``make signoff signoff-leakage`` on 8 threads. Every stage reproduced the
recorded figures: ECO stage, extracted, setup +6.7 ps at SS, hold +5.4 ps
at FF, 87,852 cells, 2,708 hold cells and three shift delay cells, one M4
marker left by the router (``runs/backend_third.rst``). Stage times::

   synthesis      128 s        floorplan and grid   98 s
   placement      767 s        clock tree          282 s
   route         2168 s        final               142 s
   ECO           4124 s        typical report       49 s
   leakage ECO    566 s        its shift check     122 s
   peak memory 19.95 GB, in the ECO's detailed routing

This make went on to the 1.0 views and the sign-off run, which were stopped
once the new views were written. Commit 4a12463 rewrote the views and
their check (``runs/views.rst``), but it also added a procedure to
``flow/report_stage.tcl``, which is an input of every stage from the clock
tree on. Pulled into the clone, it made ``make`` start the clock-tree stage
again. That run was stopped within a minute, before it wrote a database
(only ``build/cts/cts.log`` and ``cts.time`` were overwritten), and commit
1796626 moved the procedure to ``flow/views_timing.tcl``. With the file back
as released, every stage's stamp went back to the inputs it was made from
(``flow/stamps.py``), and the same folder went on from the views, which no
stage before them reads.

Views and sign-off
------------------

In that folder ``make -j 6 views views-check`` at 1796626 built and checked
the views in 1,231 s (``runs/views.rst``), and they were committed at
e48e9e7. Pulled to e48e9e7, the folder ran both sign-off targets side by
side, each as a whole run with the release bars:

===============================================  ===========  ========  ===========  ====================================
run                                              verdict      time      peak memory  figures
===============================================  ===========  ========  ===========  ====================================
``make signoff SIGNOFF_ARGS=--release``          SIGNOFF      2,724 s   10.3 GB      setup +4.6 ps SS, hold +5.4 ps FF,
                                                 PASS, 31                            drop 2.39%, 87,852 cells, 76.08 mW;
                                                                                     faults 6 of 6, every own check
                                                                                     passed
``make signoff-leakage SIGNOFF_ARGS=--release``  SIGNOFF      1,520 s   13.5 GB      setup +7.4 ps SS, hold +7.2 ps FF,
                                                 PASS, 31                            drop 2.36%, leakage 0.9380 mW,
                                                                                     frozen 0 changes
===============================================  ===========  ========  ===========  ====================================

``rebuilt`` passed 19 of 19 in both (LEF, 12 models, 6 constraint views),
and ``record`` 17 of 17 against ``runs/signoff.csv``, so the figures are
release 1.0's. From the empty folder to both verdicts the build took about
2 h 20 min of stages, 21 minutes of views and 45 minutes of sign-off, in
separate make invocations (one for the stages, one for the views, one for
each sign-off target), not one.

One invocation
~~~~~~~~~~~~~~

A second fresh clone at 195dc49 (the configuration, flow and views of
e48e9e7) with a new, empty build folder ran ``make -j 3 signoff
signoff-leakage SIGNOFF_ARGS=--release`` once. It built every stage, the
views and both sign-off runs and the own checks in 15,211 s (4 h 14 min),
19.9 GB at most, and exited 0:

- ``fragaria_mmvd``: SIGNOFF PASS, 31 passed (frozen, antenna, levels not
  applicable); setup +4.6 ps at SS, hold +5.4 ps, drop 2.39%, 87,852 cells.
- ``fragaria_mmvd_leakage``: SIGNOFF PASS, 31 passed (antenna, levels,
  faults not applicable); setup +7.4 ps, hold +7.2 ps, drop 2.36%, leakage
  0.9380 mW.
- own checks: SCAN PASS, RESET PASS (RTL and netlist), both bounds, ``vt``,
  ``port-regs``, ``views-check`` (9 of 9 parts) and ``views-check-faults``
  (4 controls pass, 6 broken views fail as they must).
