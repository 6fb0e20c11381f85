Compute clock tree: where the delay and power go, and a designed tree
=====================================================================

Release 1.1's ``clk`` reaches its 11,894 registers 444.6 ps after the pin on
average at SS, and its tree draws 11.56 mW of the block's 76.08 mW at TT on
the workload. This record takes that tree apart on the database of record,
sets the floor that wire and cells allow, and follows a tree built by
script (``flow/cts.tcl``) from trials at the clock-tree stage and at global
route to three full routes. The first two missed the bar or the aims; the
third, built from an empty build folder at commit fbd527c, is the tree of
release 1.2 (see The adopted tree).

The release 1.1 tree
--------------------

Measured with ``scripts/clock_tree_report.tcl`` on release 1.1's ECO-stage
database (the build of commit 68f023a, flow of e48e9e7), at SS in ``func``
with the 5% derates, each arrival the midpoint of early and late. The
flow's own extraction and sign-off's SS extraction of the same run give the
same figures::

   registers 11894  mean 444.6  earliest 402.9  latest 500.0  spread 97.0
   early-to-late  earliest register early 374.2  latest register late 530.8

Sign-off's ``clock_latency_ns`` (0.4446) is the same statistic: the mean
over every register clock pin of ``clk`` (macros left out) of the midpoint
of early and late latency, at SS, on sign-off's own extraction. Its
``clock_arrival_clk_func_SS_ns`` is the same number, and ``clock_skew_ns``
(0.0970) is latest minus earliest. The goals below therefore sit on
sign-off's figures.

The register nearest the mean (``u_win_l0_a.write_data[29]``), stage by
stage (ps at SS):

=========================================================  ========  =========
stage                                                      delay     arrival
=========================================================  ========  =========
port driver into the pin net                               13.6      13.6
three repair buffers (BUFx6f) on 224 um of M4/M5 to root   105.2     118.8
root tree, three BUFx12 levels to the clock gate           111.8     230.6
clock gate ``u_cg_window.u_icg`` (ICGx1, RVT)              29.7      260.3
gated tree, four levels (BUFx12, BUFx8, BUFx8, BUFx12)     184.4     444.7
=========================================================  ========  =========

The latest register (``u_sequencer.current_valid``, 500.0 ps) is on the 227
registers that ``clk`` clocks directly. The tree builder delayed them by
ten BUFx12 in a row (about 230 ps) to match the gated branches. The SRAM
clock pins arrive between 336.8 ps (``u_win_l1_b``) and 400.6 ps.

Power, from sign-off's per-instance table and its workload activity
(``scripts/clock_power.py``, mW at TT):

==========================  =====  ========  =========  =====
part                        cells  internal  switching  total
==========================  =====  ========  =========  =====
gated tree, leaf buffers    979    5.425     3.624      9.052
gated tree, inner buffers   137    0.526     1.077      1.603
ungated tree, leaf          33     0.245     0.145      0.391
ungated tree, inner         27     0.159     0.103      0.262
SRAM clock buffers          7      0.028     0.149      0.177
hclk tree                   17     0.027     0.030      0.057
clock gates                 11     0.011     0.007      0.018
all                         1211   6.421     5.135      11.560
==========================  =====  ========  =========  =====

1,071 of the cells are BUFx12. The 1,018 leaf buffers carry 11.7
registers each. The gates are open most of the time on the workload, so
gating saves little: the lanes' enables are high 88% of the time, the
coarse, cost, source and surface gates 98%, the window writer's 69% and
the original writer's 6%.

The causes are the unrepaired pin-to-root wire, a top tree of three levels
for eleven gates, a weak RVT gate that drives one root buffer, gated trees
one level deeper than their size needs, and leaf buffers that are both
large and lightly loaded.

The floor
---------

``scripts/clock_floor.tcl`` builds repeated wires and single tree levels
from the kit's SS Liberty and per-layer RC (run with the lengths measured
on the database: 461 um from the pin to the furthest register, 412 um to
``u_win_l1_b``'s clock pin). Figures are nominal and late (ps):

==========================================  ============  ============  ============
path                                        M5            M6            M7
==========================================  ============  ============  ============
repeated wire to the furthest register      217.9/228.8   180.7/189.8   165.1/173.3
repeated wire to ``u_win_l1_b``             238.8/250.7   197.1/207.0   186.9/196.3
==========================================  ============  ============  ============

BUFx12f is the best repeater on every layer, every 154 um on M5 and 231 um
on M7. A buffer level adds 33 ps (BUFx12f, 16 registers over 20 um), and an
LVT clock gate ahead of it 49 ps in all (ICGx1 RVT: 75 ps). A balanced
tree makes every register wait for the furthest one, so its mean can not
fall below about 214 ps (M7) to 267 ps (M5) for one gated level, and a
level for every 16 registers in a 1,200-register branch adds another
buffer level. The SRAM pins must still arrive ahead of the registers.

The designed tree
-----------------

``flow/cts.tcl`` (commit 33c6112) builds ``clk``'s tree itself. The tree
builder makes only ``hclk``'s.

- Trunk: a BUFx12f beside the pin and one more at the middle, 126 um
  apart, to a BUFx24 hub at the core's centre.
- Distribution: a balanced tree from the hub to two half-way buffers and
  four region taps (BUFx24), each region a quarter of the core's length,
  so that every tap sits 155 um of wire from the hub.
- Gates split towards their sinks: every large unit spreads over 170 to
  230 um of the block (the lanes from 160 to 345 um), so each clock gate
  gets a copy in every region that holds 16 or more of its registers (28
  gates in all), placed at the centre of those registers. A copy is the
  same cell on the same enable and scan enable. Every copy is an LVT
  ICGx5, which drives its mid buffers without a root buffer.
- Under each gate, BUFx12 mid buffers for eight leaves and BUFx8 leaf
  buffers for 16 registers, each level placed by bisecting its loads into
  groups of even size. The registers on ``clk`` itself get a BUFx12 in a
  gate's place.
- Clocks route on M5 to M7 (``flow/setup.tcl``).
- As before: the SRAMs' own buffers tapped for 60 ps ahead of the mean,
  port registers moved to leaves near the mean (now at most four more to a
  leaf), the trunk rule on every non-leaf net, every new net typed CLOCK.

Trials
------

Each trial ran ``flow/cts.tcl`` on release 1.1's placement (4 threads),
clock-stage figures with the flow's placement estimates (every clock wire
as M5), global-route figures from ``scripts/clock_tree_report.tcl`` with
layer-aware estimates, and clock power from
``scripts/clock_power_estimate.tcl`` at TT with each gate's enable activity
from the workload (``scripts/clock_gate_activity.tsv``). The estimate
reads 11.504 mW on release 1.1's routed block with sign-off's TT
extraction (sign-off 11.560), 11.91 mW at placement, 12.32 mW at global
route.

=========  ==================================================  ==========  ==========  ========  =========
trial      change                                              mean, CTS   spread CTS  mean GRT  power est.
=========  ==================================================  ==========  ==========  ========  =========
stock      release 1.1 tree                                    495.9       99.5        512.1     11.91
t1         hand trunk ahead of the tree builder                668.7       92.7        n/a       n/a
t2         own tree, one branch per gate, hub at gate centre   383.2       158.1       n/a       n/a
t3         four regions, gate copies, ICGx1 and root buffer    438.4       77.9        n/a       n/a
t4         t3 with ICGx5 driving mids, trunk ends in the hub   413.3       97.5        437.4     8.25
t4, M5-M7  t4 with clocks on M5 to M7                          413.3       97.5        395.6     8.25
t5         t4 with groups split past a span limit              417.2       107.2       n/a       8.94
t6         t4 with ICGx8DC and BUFx12f mids and leaves         396.7       98.0        440.4     10.42
t7         33c6112 with clk's own registers in every region     411.9       92.0        395.3     n/a
t8         t7 with every tree cell SLVT                         354.5       74.6        344.8     9.39
t9         t8 with branch heads and mids resized at global      353.9       92.6        337.3     9.36
           route towards the mean arrival
=========  ==================================================  ==========  ==========  ========  =========

In t1 the tree builder saw the trunk's end as the clock's root and then
balanced its gated branches with 38 delay buffers, so the hand trunk cost
173 ps. In t2 the hub-to-gate wires reached 150 um and the window writer's
branch spread 141 ps. In t6 the global router detoured the hub and half
nets (57 and 36 ps of wire against 16 and 7 in t4), spread 178.9 ps. t4
with clocks on M5 to M7 was taken.

t8 and t9 ran on the placement of the 33c6112 build. In t8 every cell of
``clk``'s tree is SLVT (trunk, hub, halves, taps, gate copies, stand-ins,
mids, leaves and the SRAMs' buffers): the mean fell by 57 ps at the stage
and 50 ps at global route against t7, for 1.1 mW more in the estimate. The
tree adds about 900 cells to the block's SLVT share (6.9% to 8.0%, against
the cap of 35%). At global route the spread was 95.1 ps, with the branches'
means from 298.7 to 381.0 ps: region 1's branches were late, the half net
to its tap ran 22 ps of wire where region 0's ran 7 ps, and the faster tree
let the east SRAMs' buffers hang on the trunk, 270 um from ``u_win_l1_b``.
t9 adds the balance step (``flow/cts.tcl``, Balance): the design is routed
globally inside the stage, and each branch head and then each mid buffer
is resized a step at a time towards the mean arrival, keeping the round
with the least spread. Its first version measured after each resize
without estimating the resized cells' nets again from the routes, saw the
mean fall by 42 ps that was not there, and was discarded; with the
estimate repeated each round, the spread at global route fell from 95.1
to 74.8 ps (mean 344.8 to 337.3 ps). The rounds do not converge: the
heads' best round is the third of five, and the mids' rounds only widen
the spread, so the kept state is the heads' third. The stage's own
placement estimates ranked the two the other way (spread 74.6 against
92.6 ps), as the job's plan warned. For the routed build, the SRAMs'
buffers hang only on the region taps.

The routed tree
---------------

``make leakage`` from an empty build folder at commit 33c6112 (8 threads;
synthesis to placement rerun because ``flow/setup.tcl`` changed, placement
not byte-identical to release 1.1's). Stage times: placement 882 s, clock
tree 337 s, route 2,103 s, final 141 s, ECO 3,728 s, leakage 530 s.

=========================================  ===============  ===============
figure (flow's extraction)                 release 1.1      designed tree
=========================================  ===============  ===============
``clk`` mean at SS                         444.6 ps         342.5 ps
earliest to latest register                97.0 ps          98.9 ps
SRAM clock pins                            336.8-400.6 ps   286.3-303.0 ps
clock buffers                              1,173            898
hold cells (``report_cells``)              2,708            1,668
setup at SS, ECO stage                     +6.7 ps          +4.6 ps
hold at FF, ECO stage                      +5.4 ps          +5.8 ps
clock power estimate at TT                 11.50 mW         7.96 mW
router markers after the ECO               1                7
register clock pins over 60 ps at TT       0                2
=========================================  ===============  ===============

The mean is 23% lower than release 1.1's, and the power estimate 31%
lower. The stage-by-stage path of the mean register is port 8.5, trunk
76.1, hub 52.4, half 42.2, tap 43.8, gate 47.0, mid 38.9, leaf 33.6 ps.

The tree is not adopted, since three figures miss:

- The spread is 1.9 ps wider than release 1.1's, against the bar of not
  wider.
- Two register clock pins exceed sign-off's 60 ps slew at TT
  (``u_sequencer.current_valid`` at 105.0 ps, ``u_cost_unit.unit_bank`` at
  79.8 ps). Both are on the tree of ``clk``'s own registers, which had too
  few registers outside the first region for a copy there and so were
  clocked from leaves up to 300 um away.
- The ECO stage left seven router markers, where release 1.1 left one.

A partial sign-off run on that build (``signoff run
signoff/fragaria_mmvd.toml --only power,equiv,clocks,slack,electrical,goals``,
its own output folder, 920 s) gave sign-off's figures:

=========================  ============  ===========  ================
figure (sign-off)          release 1.1   this tree    aim / bar
=========================  ============  ===========  ================
``clock_latency_ns``       0.4446        0.3425       0.335 / lower
``clock_skew_ns``          0.0970        0.0989       not wider
``clock_power_mw``         11.560        8.017        10.40 / lower
``power_mw``               76.08         72.43        lower
setup at SS                +4.6 ps       +4.6 ps      at least 0
hold at FF, worse mode     +5.4 ps       +3.8 ps      at least 0
=========================  ============  ===========  ================

``equiv`` passed (6 of 6), so the gate copies are proved as enables of the
same function, and ``slack``, ``electrical`` and ``power`` passed.
``clocks`` failed on the two slow clock pins at TT in both modes, and the
goal on ``clock_skew_ns`` failed (0.0989 against 0.0970). The goals on
bench and die figures were not measured, because their checks were left
out of the run. Hold at FF is 1.6 ps lower than release 1.1's, on a scan
path (``scan_en`` to ``u_config_sync.request_compute[1]``), with 1,040
fewer hold cells. The checks that were left out (DRC, LVS, IR drop,
routing and the rest) were not run on this tree.

The next step was tried at the clock-tree stage after that run (t7,
commit that adds this line, on the new build's placement): clk's own
registers get a stand-in buffer in every region that holds any of them, so
``u_sequencer.current_valid`` moves from a leaf about 300 um away to one
about 60 um away. The spread at the stage fell from 97.5 to 92.0 ps and
the mean stayed (412.7 to 411.9 ps; 395.2 to 395.3 ps at global route,
spread 89.2 to 92.8 ps). The leaf in that region still serves 11
registers spread over about 100 um, so its slew at TT is not known to be
under 60 ps until a route. t7 has not been routed.

The second routed tree
----------------------

``make final`` at commit 1c3806e (t7's tree, LVT) on the placement of the
33c6112 build, 8 threads. At the final stage, with the flow's extraction,
the mean was 343.3 ps at SS and the spread 80.5 ps: the stand-in buffers
took away the 399.1-ps outlier of the first route, but the mean stayed
above the 335-ps aim. Its ECO stage was stopped before it ended, once trials
t8 and t9 had shown a lower mean, so it has no sign-off figures. Its build folder
is no longer on the machine, so these two figures are all that is kept
of it.

The third routed tree
---------------------

Commit 0fb2e43 (t9's tree: every cell SLVT, the balance step, the SRAMs'
buffers on the region taps) was first routed on a copy of the 33c6112
build's placement. That build reached the final stage, and its ECO stage
was cut off when the machine stopped; its folder was lost with the
machine. The same tree was then built from an empty build folder at
commit fbd527c, which changes only comments in ``flow/cts.tcl``, with
``make leakage`` on 8 threads (build b15 below). Its final stage repeats
the first build's figures to the tenth of a picosecond (mean 293.8 ps,
spread 69.2 ps, setup +0.1 ps at SS), as the flow is meant to at a fixed
thread count.

Stage times of b15, on a machine about 1.4 times slower than the one of
release 1.1: synthesis 231 s, floorplan and grid 162 s, placement 1,247 s, clock
tree 937 s (440 s of it in the balance step), route 4,234 s, final 247 s,
ECO 9,000 s (2 h 30 min), leakage ECO 884 s and its shift check 169 s;
``make leakage`` in all 4 h 46 min, 19.5 GB at most (the ECO stage).

The clock-tree stage's balance rounds, with the stage's own global route
(mean and spread at SS)::

   head round 1: mean 334.0 ps, spread 76.3 ps; 15 resized
   head round 2: mean 334.0 ps, spread 79.1 ps; 15 resized
   head round 3: mean 334.3 ps, spread 75.9 ps; 13 resized
   head round 4: mean 335.0 ps, spread 85.3 ps; 13 resized
   head round 5: mean 336.7 ps, spread 83.9 ps; 10 resized
   mid round 1:  mean 338.6 ps, spread 82.8 ps; 63 resized
   mid round 2:  mean 337.7 ps, spread 89.4 ps; 62 resized
   mid round 3:  mean 338.8 ps, spread 90.7 ps; 58 resized
   kept: head round 3

Each figure at each stage of b15, against sign-off on the same block (SS
for the arrivals and setup, FF for hold, TT for power):

==============================  ==========  ==========  ==========  ==========  ==========  ==========
stage (parasitics)              mean SS     spread SS   setup SS    hold FF     hold cells  clock power
==============================  ==========  ==========  ==========  ==========  ==========  ==========
clock tree (placement)          354.0       74.6        +0.9        +10.0       1,037
clock tree, balance (own GRT)   334.3       75.9
route (global route, repaired)  338.2       74.8        -12.2       -0.6        1,089       9.615 mW
final (flow's extraction)       293.8       69.2        +0.1        -0.2        1,089
ECO (flow's extraction)         293.9       69.2        +0.1        +5.4        1,089
sign-off                        293.9       69.2        +0.1        +5.4        1,089       9.074 mW
==============================  ==========  ==========  ==========  ==========  ==========  ==========

Times are in ps. Hold cells are the buffers that hold repair names
``holdN``, from the stage summaries and, for the final and ECO stages,
``scripts/hold_cells.tcl`` on the stage's database and extraction (the ECO
stage also put one delay cell at a scan pin for the shift mode). The clock
power is ``scripts/clock_power_estimate.tcl`` at TT with the workload's gate
activity on the route stage's global-route database. Sign-off's figures are
those of two partial runs on the ECO stage's block at fbd527c, each with
its own output folder: ``--only power`` and ``--only slack,clocks``.

The adopted tree
----------------

b15's tree clears every bar, and meets both aims on insertion delay and
clock power. Sign-off's figures on the ECO stage's block, from the two
partial runs above and equal in the whole run below:

=========================  ============  ===========  =====================
figure (sign-off)          release 1.1   b15          aim / bar
=========================  ============  ===========  =====================
``clock_latency_ns``       0.4446        0.2939       0.335 / lower
``clock_skew_ns``          0.0970        0.0692       not wider
``clock_power_mw``         11.560        9.074        10.40 / lower
``power_mw``               76.08         73.43        lower / not higher
``leakage_power_mw``       1.0072        1.0276       (leakage goal)
setup at SS                +4.6 ps       +0.1 ps      not lower / 0
hold at FF, worse mode     +5.4 ps       +5.4 ps      not lower / 0
hold cells                 2,708         1,089        not more / reported
worst clock slew           n/a           39.5 ps      60 ps (``clocks``)
=========================  ============  ===========  =====================

The mean is 34% lower than release 1.1's and 41 ps under the aim; clock
power is 21% lower and 1.33 mW under the aim. Hold at FF is +5.444 ps
against release 1.1's +5.401 ps. Setup at SS is +0.143 ps against +4.599
ps, so the aim of not lower is missed on this tree. Every stage repairs
setup with no margin (``repair_timing -setup_margin 0`` in the clock-tree,
route and ECO stages), so the last figure lands just above 0 wherever the
tree leaves the worst paths; a setup margin in the route and ECO stages is
the next attempt for this aim. The leakage of the closed block is 20 uW
above release 1.1's; it is not broken down here.

Whole sign-off runs in build b15, side by side, each with ``--record``
(``runs/signoff.csv``): ``make signoff`` (about 3,350 s for the sign-off
run, then the own checks) and ``make signoff-leakage`` (2,441 s, 13.0 GB at
most). Both ended in SIGNOFF FAIL on one item alone, ``electrical``
``port_buffers``: ``scan_in[0]`` and ``scan_in[1]`` reach the SI pins of
their chains' first flops with no buffer between. The placement stage
buffers the ports (``buffer_ports``) before the chains are stitched, so
no scan input gets a port buffer from it; the other 14 scan inputs each
drive a cell that a later repair put there (11 hold buffers, a shift-mode
delay cell, two slew-repair wire buffers), and with this tree's earlier
clock the first two need none. Every other check passed: 29 in each run,
``drc``, ``lvs`` (the ECO stage's four router markers are not seen),
``ir`` (2.20% in the main run, 2.17% in the leakage one), ``clocks``, ``goals``
(7 of 7, the bar among them) and ``faults`` (6 of 6) in the main one,
``frozen`` (26 of 26, 0 changes) and ``goals`` (4 of 4, the new leakage
goal) in the leakage one. The item stands in ``signoff/pending``. The ECO
stage now gives every input port whose net reaches anything but a buffer
a BUFx2 beside the port; tried alone on b15's ECO database, the step found
``scan_in[0]`` and ``scan_in[1]`` and no other port, as sign-off does. The
stage with it has not run yet.

Insertion delay, sign-off against the flow. ``clock_latency_ns`` (0.29385)
and ``clock_arrival_clk_func_SS_ns`` are the same number, and equal the
ECO stage's summary (293.9 ps, flow's extraction) to the tenth of a ps, as
for release 1.1; ``clock_skew_ns`` (0.06923) equals the summary's spread.
At TT sign-off gives 235.2 ps, at FF 204.2 ps.

The stage estimates against sign-off, for this tree (the table under The
third routed tree): the clock-tree stage's placement estimate read the
mean 60 ps late, the stage's own global route 40 ps late, and the route
stage's global route 44 ps late; the spread read 5 to 7 ps wide at each.
Clock power at global route read 9.615 mW, 6% over sign-off's 9.074 mW.
Setup read -12.2 ps at global route after repair and +0.1 ps once
extracted, and the flow's extraction at the ECO stage equals sign-off's
setup and hold to the tenth of a ps, so the ECO stage's 5-ps hold margin
is kept whole at sign-off (+5.4 ps) and the hold margins need no change.
Trial t9's own global-route figures for the same tree (337.3 ps, 74.8 ps)
were 43.4 and 5.6 ps over sign-off's.

.. image:: images/clock_tree_b15.png
   :width: 100%

The routed block of the adopted tree, as ``flow/final.tcl`` draws it from
its GDS (final stage of build b15, commit fbd527c).

.. image:: images/clock_tree_route.png
   :width: 100%

The routed block of the scripted tree, as ``flow/final.tcl`` draws it from
its GDS (build of commit 33c6112).
