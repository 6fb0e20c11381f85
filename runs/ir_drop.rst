Static IR drop
==============

The second full pass (1253309) read 4.17% of static drop on VDD (29.2 mV at
``clkbuf_1_0__f_clk``, 191.8, 68.3) and 3.63% on VSS (25.4 mV at lane 4's
clock gate, 274.5, 78.8) in its whole sign-off run, against 3%. The feed
points are the bumps of each rail at a 50-um pitch on its M9 straps
(``signoff/power_sources.toml``), and the power is the workload run's, 79.4 mW
with 30.1 mW in the seven SRAMs.

Where the drop is
-----------------

We split the worst VDD drop by layer with the sign-off's own analysis
script and inputs (``build/signoff/fragaria_mmvd/ir/VDD.tcl``: the routed
database, the per-cell power and the feed points), run again with one
layer group at a time made ideal (1e-5 ohm). The difference from the full
figure is the share of that group. The shares overlap, so they do not add
up to the whole. Each run took 65 s on one thread.

===============================  ==============  =============  =======
layers made ideal                worst VDD (mV)  average (mV)   share
===============================  ==============  =============  =======
none (sign-off figure)           29.2            17.2           n/a
M9                               9.6             3.2            19.6
M9 and V8                        9.4             3.1            19.8
M8                               19.5            12.6           9.7
M8 and V7                        19.4            12.5           9.8
M7 and V6                        21.6            13.0           7.6
M5, V5 and M6                    17.5            12.8           11.7
V8 alone                         28.0            16.3           1.2
V7 alone                         28.8            16.9           0.4
M1 to M4 and V1 to V4            20.1            15.9           9.1
===============================  ==============  =============  =======

The drop is global. Two thirds of it lies in the 1.6-um M9 straps between
the bumps (0.401 ohm a square, so 0.25 ohm/um), and M8 comes next. The via
arrays (V7, V8) hardly count, and the rails and the stacks under
the clock buffers (M1 to M4) take 9 mV at the worst point, much of it shared
with the mesh above. The map shows a broad rise over the lanes zone, the
densest in power, with no local hot spot at the clock buffers.

.. image:: images/drop_second.png

VDD above, VSS below, in 1-um bins of cell terminals: dark blue for no drop,
red at 3%, white over it (made by ``scripts/drop_map.py`` from the sign-off's
voltage files).

The change
----------

M8 and M9 carry nothing but the supply, so they take the metal first. The
kit's deck allows straps of at most 2 um on both (M8.W.5, M9.W.5), with 1 um
of spacing next to wide metal (M8.S.8, M9.S.8). We kept the feed points and
the strap offsets, and made the straps 2 um wide at 10.8 um on M8 and 12.5 um
on M9, with 1.2 um of spacing. Each rail then has two M8 straps and four M9
straps for every bump pitch instead of one and two, and covers about 19% of
M8 and 16% of M9 (7% and 6% before). M5 to M7 stay as they were, so signal
routing loses nothing. The feed points are the same 18 a rail: the generator
now puts each bump on the rail's strap nearest to it, which is the strap it
was on before.

We tried three grids on the routed block of the second pass first (the grid
rebuilt by pdngen on a copy of the sign-off's database, then the same
analysis):

=====================================  ========  ========
M8 and M9 straps (width, pitch, um)    VDD (%)   VSS (%)
=====================================  ========  ========
1.6 at 21.6 and 1.6 at 25 (before)     4.17      3.63
1.6 at 21.6 and 2.0 at 6.25            3.04      2.47
2.0 at 10.8 and 2.0 at 12.5 (taken)    2.33      1.86
2.0 at 7.2 and 2.0 at 6.25             1.89      1.26
=====================================  ========  ========

The taken grid leaves about 0.7% of the limit for the ECO stages, at a
third of the metal of the densest one.

.. image:: images/drop_trial.png

The same map for the taken grid on the second pass's block.
