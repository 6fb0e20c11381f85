FRAGARIA-MMVD integration notes
===============================

FRAGARIA-MMVD is delivered as one flat hard macro on ASAP7, a 4:1 rectangle
of 415.800 x 103.950 um that sits between the reference cache on its north
side and mode decision on its south side. It holds seven SRAM macros along
its south edge, runs its compute logic on ``clk`` at 1.06 GHz and its
AHB-Lite registers on ``hclk`` at 400 MHz, and has full scan in 16 chains.
The ports and registers are specified in the interface document, and the
function, clocking and floorplan in the specification.

The block's static IR drop and its slews are closed. The drop is 1.18% on
``VDD`` and 1.32% on ``VSS``, and no pin is over its slew or capacitance
limit (sign-off's ``ir`` and ``electrical`` on the ECO stage's block; the
README gives the whole runs and their verdicts). The figures below that
depend on the layout come from build b16, which was laid out from an empty
build folder with the stage inputs of commit aa3630f
(``runs/backend_b16.rst``). Each table names the report or database of that
build that it comes from.

.. image:: ../runs/images/block.png
   :width: 100%

The picture is the closed block (build b16, ECO stage), made by
``make block-image`` (``flow/block_image.py``). Cells are coloured by the
unit in their instance name. The logic that synthesis named after no unit
takes the unit of the registers that it feeds. The supply mesh is left out.

Outline
-------

=========================  ===================================================
item                       build b16, ECO stage
=========================  ===================================================
die                        415.800 x 103.950 um (43,222.4 um2)
core                       1.080 um inside the die on every side, 377 rows
standard cells             84,300 routed, 52.4% of the core with the macros
SRAM macros                seven, flush with the south core edge
=========================  ===================================================

The cell count and utilization are those of
``build/eco/reports/summary.txt``, and the outline is read from
``build/eco/fragaria_mmvd.odb``. The chip places the macro in R0, with its
north edge facing the reference cache. The SRAM instances, their positions
and orientations in that database are:

==============  ===============  ======  ===================  ==================
instance        macro            orient  x (um)               y (um)
==============  ===============  ======  ===================  ==================
``u_dec_l0``    fakeram7_64x256  MY      45.084 to 78.334     1.104 to 47.904
``u_dec_l1``    fakeram7_64x256  R0      102.043 to 135.293   1.104 to 47.904
``u_win_l0_a``  fakeram_256x128  MY      135.293 to 152.013   1.104 to 85.104
``u_win_l0_b``  fakeram_256x128  R0      172.478 to 189.198   1.104 to 85.104
``u_orig``      fakeram7_64x256  R0      269.259 to 302.509   1.104 to 47.904
``u_win_l1_a``  fakeram_256x128  MY      360.815 to 377.535   1.104 to 85.104
``u_win_l1_b``  fakeram_256x128  R0      398.000 to 414.720   1.104 to 85.104
==============  ===============  ======  ===================  ==================

Each instance is the ``u_macro`` inside the wrapper named in the table (for
example ``u_win_l0_a.u_macro``).

Pins
----

Every signal pin is on the west, north or south edge, and none is on the
east edge. West pins are on M4 at a pitch of 0.096 um. North and south pins
are on M5 at the same pitch, and in the spans of the window, original and
result links further pins stand on M7 at a pitch of 0.128 um over the same
stretch, so a partner must reach both layers there. The pin shapes are
0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5 and 0.032 x 0.069 um on M7,
and no pin lies within 2 um of a corner.

The pin placer put each bit near the cells that it connects to, so no bus
is in bit order along its edge, and AHB-Lite, clock, reset and scan pins are
interleaved on the west edge. The table gives each port's span along its
edge, measured from the die's south-west corner (y on the west edge, x on
the others), in the order in which the spans start. Each bit's position is
in the LEF abstract.

.. list-table:: Pins, build b16 (``views/fragaria_mmvd.lef``, table written by ``scripts/pin_table.py``)
   :header-rows: 1
   :widths: 30 10 16 14 14 16

   * - port
     - edge
     - layer
     - from (um)
     - to (um)
     - pins
   * - ``scan_out[15:0]``
     - west
     - M4
     - 62.604
     - 67.596
     - 16
   * - ``rst_n``
     - west
     - M4
     - 88.524
     -
     - 1
   * - ``test_mode``
     - west
     - M4
     - 88.620
     -
     - 1
   * - ``hwdata[31:0]``
     - west
     - M4
     - 89.580
     - 98.988
     - 32
   * - ``haddr[11:0]``
     - west
     - M4
     - 89.772
     - 93.132
     - 12
   * - ``hsize[2:0]``
     - west
     - M4
     - 90.348
     - 91.212
     - 3
   * - ``hresetn``
     - west
     - M4
     - 90.828
     -
     - 1
   * - ``hrdata[31:0]``
     - west
     - M4
     - 91.020
     - 99.084
     - 32
   * - ``hreadyout``
     - west
     - M4
     - 91.692
     -
     - 1
   * - ``hready``
     - west
     - M4
     - 92.076
     -
     - 1
   * - ``hresp``
     - west
     - M4
     - 92.172
     -
     - 1
   * - ``htrans[1:0]``
     - west
     - M4
     - 92.364
     - 101.676
     - 2
   * - ``hsel``
     - west
     - M4
     - 92.460
     -
     - 1
   * - ``hwrite``
     - west
     - M4
     - 92.940
     -
     - 1
   * - ``hclk``
     - west
     - M4
     - 99.372
     -
     - 1
   * - ``scan_in[15:0]``
     - west
     - M4
     - 100.140
     - 101.580
     - 16
   * - ``clk``
     - west
     - M4
     - 101.772
     -
     - 1
   * - ``scan_en``
     - west
     - M4
     - 101.868
     -
     - 1
   * - ``command_data[127:0]``
     - south
     - M5
     - 2.028
     - 45.036
     - 128
   * - ``command_valid``
     - south
     - M5
     - 42.252
     -
     - 1
   * - ``command_ready``
     - south
     - M5
     - 42.348
     -
     - 1
   * - ``original_data[127:0]``
     - south
     - M5 (95), M7 (33)
     - 247.596
     - 269.196
     - 128
   * - ``result_data[63:0]``
     - south
     - M5 (61), M7 (3)
     - 247.788
     - 268.332
     - 64
   * - ``result_ready``
     - south
     - M5
     - 253.356
     -
     - 1
   * - ``result_valid``
     - south
     - M5
     - 254.892
     -
     - 1
   * - ``original_ready``
     - south
     - M5
     - 259.884
     -
     - 1
   * - ``original_valid``
     - south
     - M5
     - 260.268
     -
     - 1
   * - ``window_data[255:0]``
     - north
     - M5 (173), M7 (83)
     - 247.568
     - 264.108
     - 256
   * - ``window_ready``
     - north
     - M7
     - 258.064
     -
     - 1
   * - ``window_valid``
     - north
     - M7
     - 258.192
     -
     - 1

The window link is in the center zone of the north edge. The command link is
at the west end of the south edge, and the original and result links share
the span west of ``u_orig``. The pins are placed by the floorplan and
placement stages, so they move only if those stages run again.

Clocks
------

``clk`` (943 ps) and ``hclk`` (2.5 ns) are asynchronous to each other, and
both enter on the west edge. In scan shift both come from the tester at 10
ns. Each has a tree of its own from its pin. ``clk`` reaches the seven SRAM
macros and 11,894 registers, most of them behind the eleven clock gates of
the units and lanes, and ``hclk`` reaches 197 registers without gating.
From release 1.2 ``clk``'s tree is built by the flow's own script: a
repeated trunk from the pin to the core's centre, a balanced tree to four
region taps, and a copy of each clock gate in every region that holds its
registers (28 copies of the eleven gates, each on the same enable). Only
the configuration crossing passes data between the two (Specification,
Clocks and resets).

The insertion delay is the time from the clock pin to a register's clock
pin. The mean over the registers is the figure that matters at the boundary,
because the port budgets are counted from it (see Port budgets). The
registers on port paths lie within 33.5 ps of the mean at SS and 21.6 ps
at FF (``make port-regs``), and sign-off's ``port_skew_ns`` is 39.3 ps,
against the 47.2 ps (5% of the period) that it allows on ``clk``.

.. list-table:: Insertion delay (ps), build b16, ECO stage, functional mode
   :header-rows: 1
   :widths: 10 8 12 12 12 16 16 16

   * - clock
     - corner
     - least
     - mean
     - greatest
     - port registers
     - SRAM clock pins
     - early to late, 5% OCV
   * - ``clk``
     - SS
     - 258.1
     - 297.4
     - 334.1
     - 263.9 to 318.5
     - 236.2 to 271.0
     - 220.8 to 357.7
   * - ``clk``
     - TT
     -
     - 238.4
     -
     -
     -
     -
   * - ``clk``
     - FF
     - 182.1
     - 207.3
     - 229.7
     - 185.7 to 223.2
     - 168.4 to 204.0
     - 157.5 to 245.3
   * - ``hclk``
     - SS
     - 80.4
     - 83.1
     - 85.8
     - 80.4 to 85.8
     -
     - 73.9 to 93.6
   * - ``hclk``
     - TT
     -
     - 60.2
     -
     -
     -
     -
   * - ``hclk``
     - FF
     - 45.2
     - 47.2
     - 49.3
     - 45.2 to 49.3
     -
     - 41.8 to 53.4

Least, mean and greatest are taken over the registers, each midway between
its early and late arrival, from the ECO stage's summary
(``build/eco/reports/summary.txt``), and so are the SRAM clock pins. The TT
means are the figures ``clock_arrival_*_func_TT_ns`` of the whole sign-off
run on the ECO stage's block. The port registers come from ``make
port-regs`` on the ECO stage's database and extraction. The last column is
the rising edge from ``report_clock_latency`` in the final stage's reports
(``build/final/reports/latency_{slow,fast}.txt``), on the final stage's
database and extraction, since the ECO stage writes no such report; the
arrivals in the ECO stage's summary differ from the final stage's by 0.2
ps at most. It runs at SS from the clock pin of ``u_dec_l0`` and at FF from
the clock pin of ``u_orig`` to the register
``g_lane[2].u_lane.vertical1[39]``.

For the chip's tree this means, against release 1.1: every partner of a
``clk`` port needs its clock 147.2 ps earlier at SS (297.4 ps after our pin
against 444.6 ps) and 56.5 ps earlier at FF (207.3 against 263.8 ps). A chip
tree balanced to release 1.1's views is that much late for this block: our
inputs lose that much setup, and the partners of our outputs that much hold,
so the tree must be balanced again to the new views. The spread inside the
block is narrower (76.0 against 97.0 ps at SS), and the SRAMs are clocked
26.4 to 61.2 ps ahead of the register mean at SS. ``hclk`` is within 4 ps
of release 1.1's.

The timing models count every arc from the ``clk`` and ``hclk`` pins and
hold the trees and their 5% derates, so a top level applies no derate to
them and adds only its own latency up to the pins (see Views for how to
read the late and early models). They take the edge as the chip's driver
delivers it into the pin's capacitance (2.61 fF on ``clk``). With the
specification's driving cell that share is the following
(``build/views/model_fragaria_mmvd_func_CORNER.txt``), and the models do not
hold it:

======  =====================  =====================
corner  ``clk`` early, late    ``hclk`` early, late
======  =====================  =====================
SS      9.09, 10.05 ps         10.74, 11.87 ps
TT      6.34, 7.01 ps          7.12, 7.87 ps
FF      4.71, 5.21 ps          5.02, 5.55 ps
======  =====================  =====================

Resets
------

Both resets are active low and enter on the west edge. Their minimum lengths
and their effect when each is asserted alone are those of the specification
(Specification, Clocks and resets).

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - reset
     - timing
     - minimum length
     - asserted alone
   * - ``rst_n``
     - asserted asynchronously, released through a reset synchronizer in
       each clock domain
     - 4 ``clk`` cycles and 4 ``hclk`` cycles, both clocks running
     - Drops every unit in flight, empties all buffers and clears both
       configuration shadows. Every valid and ready output of the compute
       links goes low as soon as ``rst_n`` falls. Up to three ``hclk``
       cycles later the fabric side clears the bank valid bits and abandons
       a pending commit, setting the aborted bit.
   * - ``hresetn``
     - asserted at any time, released on an ``hclk`` edge within the
       AHB-Lite budget (AHB convention)
     - 4 ``hclk`` cycles, both clocks running
     - Clears the bank valid bits, the pending commit and the counters. The
       compute side keeps running on its shadows and takes no false request
       at release. ``hreadyout`` is high from the moment ``hresetn`` falls,
       and a transfer in the first cycle after release is taken.

The compute links carry no first or last flag, so every sender and receiver
on them must be reset by ``rst_n`` together with the engine. After either
reset, software must commit both configuration banks again before it relies
on them. With ``test_mode`` high both reset synchronizers are bypassed, and
their outputs follow the reset pins.

Port budgets
------------

Every budget is the part of the clock period that lies outside the block. It
is counted from the mean clock arrival at the block's registers, not from
the clock pin. The chip's tree must therefore deliver the partner's clock to
its registers at our mean arrival (297.4 ps after our ``clk`` pin at SS, see
Clocks; 444.6 ps in release 1.1). The partner's part of the path must then fit in the budget (its
clock-to-output and wire for our inputs, its wire and setup time for our
outputs), and the rest of the period is ours. Timing with the Liberty models
checks this directly, and the figure is for planning the tree. The minimum
delays are 0. An input may change at the clock edge, and the block holds it.
An output may change right after the edge, so a partner's own hold time must
be met by its wire and clock. The budgets are the specification's limits
(``signoff/fragaria_mmvd.limits.toml``, ``[[timing.port]]``), written into
``constraints/func.sdc`` and ``constraints/shift.sdc``.

The block's own constraints find the register nearest the mean arrival when
they are read, with a helper of the sign-off tool, and each corner can pick
another. The constraint views under ``views/`` name the register instead,
one file for each mode and corner, so they read no other file and give the
same slack at every port (``make views-check``). Both modes pick the same
registers:

======  =====================================================  ===========================
corner  ``clk`` reference register                             ``hclk`` reference register
======  =====================================================  ===========================
SS      ``g_lane[4].u_lane.accumulator[15]$_DFFE_PP_``         ``rate1[49]$_DFFE_PP_``
TT      ``u_original_writer.even_row[110]$_DFFE_PP_``          ``rate1[52]$_DFFE_PP_``
FF      ``g_lane[1].u_lane.difference[34]$_DFF_P_``            ``rate0[33]$_DFFE_PP_``
======  =====================================================  ===========================

Their clock arrives at SS 275.2 ps (early) to 319.4 ps (late) after the
edge at our ``clk`` pin, and 75.8 to 90.1 ps on ``hclk``
(``build/views/block_ports_func_ss.txt``; release 1.1: 413.0 to 475.9 ps
and 79.0 to 93.7 ps). The timing models
count every arc from the clock pin instead, so a top level that reads them
needs no reference register.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 42 10 16 16 16

   * - ports
     - clock
     - input (ps)
     - output (ps)
     - output load
   * - ``window_valid``, ``window_data``, ``window_ready``
     - ``clk``
     - 380
     - 380
     - 5 fF
   * - ``command_valid``, ``command_data``, ``command_ready``,
       ``original_valid``, ``original_data``, ``original_ready``,
       ``result_valid``, ``result_data``, ``result_ready``
     - ``clk``
     - 425
     - 425
     - 5 fF
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hresetn``, ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - 1,350
     - 1,350
     - 10 fF
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 377.2 (40%)
     - 377.2 (40%)
     - 5 fF
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 1,000 (40%)
     - 1,000 (40%)
     - 5 fF
   * - ``rst_n``
     - ``clk``
     - 0, its paths bounded to 943
     -
     -
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     -
     -

Every input is timed as driven by ``BUFx2_ASAP7_75t_R``. ``rst_n`` is
asynchronous, so its path is bounded to one ``clk`` period and has no hold
check. In the shift mode every port has 40% of the 10-ns period (4 ns) on
the clock of its chain or link, counted the same way, with ``test_mode`` and
``rst_n`` held at 1.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, and its supply pins are
its M9 straps. There are 33 straps of each net, 2 um wide, running north to
south over the whole core height (y from 1.071 um to 102.879 um on ``VDD``
and to 103.280 um on ``VSS``). The ``VDD`` straps are centred at x = 10.28
um and every 12.5 um after it, the ``VSS`` straps at x = 7.08 um and every
12.5 um after it. Below them 2-um M8 straps run east to west at a 10.8-um
pitch, nine of ``VDD`` and ten of ``VSS``, and then come the 0.544-um M7
straps, the M5 and M6 straps that also reach the SRAMs' M4 pins, and the M1
and M2 rails (``flow/pdn.tcl``). These are the straps in
``build/eco/fragaria_mmvd.odb`` of build b16.

The drop analysis assumes a bump array of the chip's 50-um pitch, centred on
the block, with one net at each site. It has eight columns and two rows, and
VDD and VSS alternate along each row and between the rows. Each bump lands
on a pad 20 um across, which joins every M9 strap of its net under it, and
the analysis feeds each of those straps every 2.5 um over the pad's height
(``scripts/power_sources.tcl`` writes the points into
``signoff/power_sources.toml``):

=========  =================================  ===================================
row, y     VDD bumps, x (um)                  VSS bumps, x (um)
=========  =================================  ===================================
26.975 um  32.9, 132.9, 232.9, 332.9          82.9, 182.9, 282.9, 382.9
76.975 um  82.9, 182.9, 282.9, 382.9          32.9, 132.9, 232.9, 332.9
=========  =================================  ===================================

With the straps' 12.5-um pitch, each VDD pad covers two ``VDD`` straps and
each VSS pad one ``VSS`` strap. A chip whose pads are smaller, or whose array
is offset from the block so that fewer bumps land on it, feeds the block at
fewer points and will see a larger drop.

The analysis is static, at TT (0.7 V), with the activity of the bench's
workload in the functional mode and ideal supplies at the feed points. The
SRAMs draw what their typical Liberty gives plus the specification's 1.5 mW
per 256x128 macro and 1.0 mW per 64x256 macro
(``signoff/fragaria_mmvd.limits.toml``, ``[power]``).

.. list-table:: Static drop, build b16, ECO stage, sign-off's power and ir checks on the ECO stage's block
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - value
     - note
   * - block power, TT, workload
     - 73.2 mW
     - 1.0 mW of it leakage
   * - SRAM power in the analysis
     - 30.1 mW
     - about 3.0 mW each from Liberty, plus the specification's
       figures, which alone come to 9.0 mW
   * - drop on ``VDD``
     - 8.3 mV, 1.18%
     - at ``clkbuf_tap_1`` (157.032, 52.110), limit 3%
   * - drop on ``VSS``
     - 9.2 mV, 1.32%
     - at ``clkbuf_leaf_g_lane3_u_cg_lane_u_icg_2_34`` (284.742, 100.440),
       limit 3%

The 3% per rail is the block's share of the chip's budget. The drop in the
chip's grid and package up to the bumps adds to it and must be budgeted at
the chip level. A chip that feeds the straps at fewer points, or through a
grid of its own rather than bumps on the straps, will see a larger drop in
the block than this analysis.

Keep-outs and halos
-------------------

No standard cell lies within 1.08 um of the die edge, where the core starts.
Each SRAM macro has a 2-um halo in which no row and no cell is placed
(``flow/setup.tcl``, ``macro_halo``, used by ``flow/floorplan.tcl`` for the
taps and rows and by ``flow/pdn.tcl`` for the macro grid). Signals route on
M2 to M7, clocks on M5 to M7, and M8 and M9 carry only the supply. The
block uses every metal layer from M1 to M9, so chip routing must not cross
it, and only the supply connects from above.

Scan and test
-------------

The block has 16 scan chains, from ``scan_in[n]`` to ``scan_out[n]``, with
12,086 scan flops in all. Chains 0 to 14 hold the ``clk`` flops, 792 or 793
each, and chain 15 the 194 ``hclk`` flops, so no chain mixes clocks and none
needs a lockup latch (``flow/scan.tcl``). These counts come from the chain
walk of ``make scan-sim`` (``tests/scan/chains.py``) on the netlist of
build b16, ECO stage (``build/eco/fragaria_mmvd.v``), and the shift
simulation shifted all 16 chains of that netlist (SCAN PASS in b16's
``make signoff`` run at commit 3a6fefd). The four flops of the reset
synchronizers and ``fabric_running``, which holds ``hreadyout`` high in
fabric reset, have asynchronous resets and no scan twin, and stay out of
the chains. The chains are stitched by
placement, so the order of flops in a chain changes with each layout. A
test program must take it from the delivered netlist, by tracing from
``scan_in[n]`` through the ``SI`` pins as ``make scan-sim`` does.

=============  ==========  =====  ================================================
port           functional  shift  effect
=============  ==========  =====  ================================================
``scan_en``    0           1      selects ``SI`` on every scan flop and opens every
                                  clock gate
``test_mode``  0           1      bypasses both reset synchronizers
=============  ==========  =====  ================================================

The tester holds ``rst_n`` high through shift. The shift mode
(``constraints/shift.sdc``) runs both clocks at 100 MHz and gives every port
4 ns. It holds ``test_mode`` and ``rst_n`` at 1 by case analysis but leaves
``scan_en`` free, because OpenSTA passes no clock through a clock gate whose
SE pin is held at 1. Capture is not timed as a mode of its own.

Views
-----

``make views`` writes the hand-off views into ``build/views/``, and the
abstract, Liberty and constraints are committed under ``views/``. Netlists,
parasitics and the GDS are built, not committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - view
     - use
   * - ``views/fragaria_mmvd.lef``
     - Abstract for placement and chip routing. It is read after the kit's
       technology LEF and gives the outline, every pin with its layer and
       position, and the M9 straps as ``VDD`` and ``VSS`` pins.
   * - ``views/fragaria_mmvd_MODE_CORNER_late.lib``
     - Timing model for max delays (setup) in mode ``func`` or ``shift`` at
       corner ``ss`` (0.63 V, 100 C), ``tt`` (0.7 V, 25 C) or ``ff``
       (0.77 V, 0 C). Its clock-to-output arcs are the late arrivals.
   * - ``views/fragaria_mmvd_MODE_CORNER_early.lib``
     - The same model for min delays (hold). Its clock-to-output arcs are the
       early arrivals, and its setup and hold arcs equal the late model's.
   * - ``views/fragaria_mmvd_MODE_CORNER.sdc``
     - The block's constraints in each mode, written for each corner, for
       timing the block on its own with its netlist and parasitics. Each
       reads no other file and names the register that its port budgets
       count from at that corner (see Port budgets).
   * - Verilog netlist, with and without supply pins (``build/views/``)
     - The version without supply pins is for simulation and timing, the
       one with ``VDD`` and ``VSS`` on every cell for the chip's
       connectivity check.
   * - SPEF, one for each corner (``build/views/``)
     - With the netlist, for timing the block flat at chip level. ASAP7 has
       one set of extraction rules, which every corner uses.
   * - GDS (``build/views/fragaria_mmvd.gds``)
     - The layout of the recovered block, a copy of the leakage-recovery
       ECO's stream (``build/leakage/fragaria_mmvd.gds``). The SRAM macros
       have no layout in the kit and stay empty cells, which the chip's
       merge must fill.

The models are written from the routed block, so their arcs run from the
``clk`` and ``hclk`` pins with the trees inside, and the SRAMs inside them
rest on typical views. A top level reads both models of a corner, the late
one for max and the early one for min delays, in a corner of its own::

   define_corners ss ff
   read_liberty -corner ss -max views/fragaria_mmvd_func_ss_late.lib
   read_liberty -corner ss -min views/fragaria_mmvd_func_ss_early.lib
   read_liberty -corner ff -max views/fragaria_mmvd_func_ff_late.lib
   read_liberty -corner ff -min views/fragaria_mmvd_func_ff_early.lib

The two files of a pair hold the same cell with the same arcs, so read
both. With only the late model, a hold check on an output reads the late
arrival, which lies up to 456 ps after the early one at SS and 224 ps at FF
(``hrdata[1]`` at 5.76 fF in the delivered models). The shift mode has models of its own, because the
functional ones hold ``scan_en`` and ``test_mode`` at 0 and carry no arc
from ``scan_in`` or ``scan_en``. Time scan chains between instances
(``scan_out`` of one into ``scan_in`` of the next) with the shift models at
FF.

The models already carry the block's 5% on-chip variation and the SRAMs'
10%: every latency and delay inside them was measured with the block's own
derates. Apply no derate to their arcs, or the block's paths are derated
twice. A chip SDC with global derates must reset them on the model::

   set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fragaria_mmvd]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fragaria_mmvd]

Clock uncertainty is not in the models, so the chip's own uncertainty
applies at their clock pins. Each arc counts from the clock pin as the chip
drives it, so the chip's tree latency to the pin adds to the arcs. The
input arcs carry the port net inside the block (up to 67 um of wire from
``command_valid`` to its first cell) and leave out the driver's delay into
the pin's capacitance, which the chip times itself. An output pin has no
capacitance of its own in the model, because its clock-to-output tables
already hold the block's port net. The clock pins also carry the block's
tree latency as ``min_clock_tree_path`` and ``max_clock_tree_path``, which
clock-tree tools read to balance the chip's tree and timing does not add.

The models and constraint views are checked by ``make views-check``
(``runs/views.rst``): at every port, corner and mode, the slack of a top
level with one instance of the models lies within 2 ps above and 20 ps
below the block's own, and each constraint view gives the block's own
slack at every port.

Known limits
------------

The SRAM macros have only typical timing and power views. Their timing is
derated by 10% at every corner, and every figure that rests on them (the
timing of their paths, the block power and the drop) is an estimate.

When ``hresetn`` falls between hclk edges, ``hreadyout`` rises through the
clear pin of ``fabric_running`` and one gate. That path is not timed:
``hresetn`` falls asynchronously to hclk, and OpenSTA's preset and clear
arcs are left disabled. ``hresp`` keeps its value until the next hclk edge,
which the bench does not check.

The models' setup and hold arcs are scalars, measured with the
specification's driving cell (``BUFx2_ASAP7_75t_R``) at every input and its
loads at the outputs (tables over the load). A much slower input edge than
that cell gives at the pin moves the block's first stage, which the models
do not follow.

The bench has known gaps (README, Status). Two mutants survive it with a
proof that they change no output (the fine source's shift select and the
reset of the cost unit's rate register), and two with a reasoned argument
only (the window writer's last-beat compare and the reset term of the
coarse clock-gate enable), as ``runs/functional.rst`` records. The bench
runs only the five-lane build, which is the delivered one. The AHB-Lite
slave takes word transfers only (Interface, AHB-Lite behaviour).
