Leakage recovery trial on the second pass's routed block
=========================================================

The leakage-recovery stage (``flow/leakage.tcl``, ``make leakage``) was
tried on the routed block of the second full pass, ``build/final`` of
commit 1253309 (database sha256 da228b2e...), since the ECO stage had not
yet written ``build/eco``. It ran through ``flow/leakage.mk`` with
``LEAKAGE_FROM=build/final`` into ``build/leakage/``, on 4 threads::

   make leakage LEAKAGE_FROM=build/final
   make leakage-report LEAKAGE_FROM=build/final

The functional session took 504 s (3.8 GB at most) and the shift check
106 s (2.9 GB). A second run of the same inputs gave the same swaps, round
by round.

How it works
------------

The stage reads the closed database and its extraction into the slow and
fast corners, then sign-off's functional SDC, for the figures before.
Swaps are judged with the test controls free, as the flow repairs, so that
the scan paths of the shift mode are timed too. Each round moves every
candidate one flavour up (SLVT to LVT, LVT to RVT). Its cost is the growth
of the cell's slowest arc at SS with all candidates swapped at once, and
its value the leakage saved at TT from the kit's Liberty. The worst path
to each endpoint at SS shares its slack above a 10 ps margin among its
cells in the order of leakage saved per ps. The timing is then checked
again, incrementally: every endpoint must keep 10 ps of setup at SS and 5
ps of hold at both corners, or lose nothing where it was already inside,
and no pin may newly or further break a slew or capacitance limit. Swaps
that explain a miss go back, cheapest saving per ps first.

Clock tree cells (1,834, among them 916 dummy loads, 191 of them SLVT
inverters), the 16 synchronizer flops, the 25 flops on the clock nets of
the two port-budget reference registers and 83 cells whose output slew at
SS is over 200 ps are left as they are. Twins are taken only where the
LEF macro has the same size, site, pin shapes and obstructions, the
threshold implant aside, and where the flow's ``dont_use`` list allows
them. No repair step was needed.

Two faults of the first versions are worth knowing. Path ends from
``find_timing_paths`` are freed by the next search, and reading one
afterwards crashed OpenROAD (signal 11); the cells of each missing path are
now taken at once. And a check that re-read the SDC after the swaps
showed a loss that the rounds could not see: the lighter clock pins of
the RVT flops bring the mean clock arrival 0.1 ps forward, sign-off then
takes another register as the port reference (``u_fine_source.tops_y0[6]``
for ``tops_y0[5]``), and every path from an input port moves with it. The
rounds keep the SDC as read before the swaps; the final checks read it
again, as sign-off does, allow no new violation, and list each endpoint
inside a margin that lost slack.

Rounds
------

=====  ==========  =======  ==========  =======  ==================
round  candidates  taken    taken back  swapped  saved at TT (uW)
=====  ==========  =======  ==========  =======  ==================
1      18,906      17,002   1,465       15,537   88.08
2      6,342       2,449    529         1,920    3.12
3      3,953       146      103         43       0.08
4      3,810       28       22          6        0.01
5      3,782       21       16          5        0.02
6      3,762       6        5           1        0.00
7      3,756       2        2           0        0.00
=====  ==========  =======  ==========  =======  ==================

In all, 15,638 cells changed flavour: 11,136 LVT to RVT (10,667 of them
scan flops), 2,628 SLVT to LVT and 1,874 SLVT to RVT.

Shares and leakage
------------------

From ``make leakage-report``. Shares are of all standard cells: taps
(5,183) and fill (593,621) are left out, tie cells count, the seven macros
stand apart. Leakage is the kit's TT Liberty (0.7 V, 25 C) figure without
a state condition, which is the mean over the input states::

   leakage-report: SLVT        6194    6.27%    1692    1.71%      -4502
   leakage-report: LVT        14670   14.84%    6162    6.23%      -8508
   leakage-report: RVT        77977   78.89%   90987   92.05%     +13010
   leakage-report: passed (SLVT 1.71% at most 35%, RVT 92.05% at least 30%)

==========  ============  ==============  ===========
uW at TT    closed        recovered       change
==========  ============  ==============  ===========
SLVT        96.50         26.20           -70.31
LVT         42.77         18.53           -24.24
RVT         10.69         13.92           +3.24
cells       149.96        58.65           -91.31 (-60.9%)
macros      902.30        902.30          0
total       1,052.26      960.95          -91.31 (-8.7%)
==========  ============  ==============  ===========

The whole sign-off run of the second pass gives 1.0107 mW of leakage for
the closed block, against 1.0523 mW here. The macros agree (902.30 uW,
their Liberty's ``cell_leakage_power``); the cells differ, at 108.45 uW
against 149.96 uW, because sign-off's power check weights each
state-dependent Liberty figure by the time the workload spends in that
state, while the report takes the plain mean over states. The ratios are
0.660 for SLVT, 0.895 for LVT and 0.607 for RVT. The macros' estimated 1.0
and 1.5 mW of ``[power] macro_mw`` do not count as leakage. The recovered
block has no sign-off power figure yet.

Timing before and after
-----------------------

Sign-off's functional view in the stage's own session (the flow's
extraction), and ``signoff run signoff/fragaria_mmvd_leakage.toml -D
closed=build/final --only frozen,timing -j 4 --out
build/leakage_dev/so_partial`` (704 s) on the result, against the whole
sign-off run of the closed block (ps):

======================  ========  ========  ==========  ==========
figure                  stage     stage     sign-off    sign-off
                        before    after     closed      recovered
======================  ========  ========  ==========  ==========
setup func SS           9.6       9.6       9.6         9.6
hold func SS            19.2      38.6      19.2        38.2
setup func FF           214.4     205.7     214.4       205.8
hold func FF            1.8       1.7       1.9         1.7
hold func TT            n/a       n/a       10.0        14.9
setup shift SS          748.6     704.3     748.6       704.3
hold shift FF           1.8       1.7       1.9         1.7
hclk setup SS           409.0     360.0
electrical misses SS    17        17        17          17
======================  ========  ========  ==========  ==========

Every new figure is met and no violation is new; the 17 slews at SS are
the closed block's (worst ``result_data[1]$_DFFE_PP_/SI``, 377.6 ps). The
one endpoint inside a margin that lost slack is
``u_sequencer.holding_tag[8]$_DFFE_PP_/SI`` from ``scan_in[0]``, 1.8 to
1.7 ps at FF in the stage's view and 1.903 to 1.726 ps in sign-off's, the
move of the port reference above.

The partial sign-off passed ``frozen`` (26 items: ports, logic, placement,
pins, pin order, outline, clock tree and every layer from M1 to M9, Pad and
V1 to V9 unchanged; 15,638 cells resized, none added, removed or moved, no
net rerouted), ``slack``, ``parasitics``, ``corners``, ``clocks``,
``constrained``, ``exceptions`` and ``sdc``, and failed ``electrical`` on
those 17 slews in both modes::

   PASS  frozen       26 of 26 items passed, 131 s
   FAIL  electrical   11 of 13 items passed, 248 s
   SIGNOFF FAIL fragaria_mmvd_leakage (not signed off): 8 passed; failed: electrical

What keeps its fast cells
-------------------------

Of the 7,854 cells still SLVT or LVT, 1,834 are clock tree cells, 16
synchronizer flops, 25 reference flops and 83 over the slew guard. The
rest keep their flavour for setup: 3,754 had no slack for the swap, and
2,142 went back after a miss. They sit on the SAD paths. The worst path to
each endpoint at SS that holds such a cell, by the endpoint's unit (four
of the 25 units in ``build/leakage/reports/summary.txt``)::

   unit                   endpoints SLVT cells  LVT cells  least slack
   g_lane[0]                    569         55        227         10.0
   u_coarse_array              2052        592       1235          9.6
   u_error_surface              549         33        293         10.4
   u_window_writer              496         15        219         10.1

The coarse array keeps most of the SLVT (592 cells), on paths that end at
10 ps of slack, the margin; each lane keeps 40 to 55. The worst such path
is the closed block's own worst, ``u_coarse_array.g_column[1].pair_sums[7]``
at 9.6 ps with 12 SLVT and 7 LVT cells.

Not run or not checked
----------------------

The whole sign-off of the recovered block was not run: gate simulation,
equivalence, crossings, placement, routing, power, IR drop, DRC and LVS
are open, and so is the goal on leakage. DRC matters here, since the
swaps change the threshold implant of 15,638 cells beside fill of the
old flavour; the stock rule set was not run on the new GDS. The frozen and
timing checks ran against ``build/final``, not ``build/eco``. The stage
times TT only through sign-off. The report's failure was seen on a
missing database::

   LEAKAGE_BEFORE=build/final/fragaria_mmvd.odb \
   LEAKAGE_AFTER=build/leakage_dev/no_such/fragaria_mmvd.odb \
   openroad -no_init -no_splash -exit -threads 4 scripts/leakage_report.tcl
   leakage-report: FAIL no database .../build/leakage_dev/no_such/fragaria_mmvd.odb   (exit 1)

A database with a cell of no known flavour was not made: OpenROAD
crashed while the master for it was being built by hand. The shift check's
failure path (a new violation in shift) was never met. The stage's TT
leakage parse is written twice, in the stage and in the report script.
