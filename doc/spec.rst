FRAGARIA-MMVD specification
===========================

FRAGARIA-MMVD is the merge-with-MVD offset search engine of the encoder core.
For each 16x16 unit it receives one command descriptor, the 16 original rows
of the unit and, for each of the unit's two bi-predicted merge bases, a 64x64
reference window per list. For each base it scores 16 coarse offsets on a 2:1
decimated window, scores 40 fine offsets around the coarse winner with
bilinear interpolation and a rounded bi-average, runs the decoder's bilateral
refinement on the fine winner, adds lambda-weighted rate, and returns one
64-bit result. It is one flat macro on ASAP7 with seven SRAM macros, closed at
1.06 GHz (943 ps) at SS, 0.63 V, 100 C.

The ports, registers, descriptor and result formats are in the interface
document (Interface, all sections). This document gives the function, the
pipeline, the memories, the clocking and the floorplan.

Operation
---------

Units flow through the engine in order. The engine pairs the n-th command
descriptor with the n-th original unit and with window bases 2n and 2n+1. The
three input links are independent, so a sender may run ahead on any of them
as far as the buffers allow.

A unit is processed base by base. For each base the sequencer runs five
phases back to back:

1. Load the 8x8 decimated original into the coarse array (two reads of the
   original SRAM).
2. Coarse phase: five sweeps of eight decimated row pairs, 40 cycles.
3. Fine phase: 40 offsets in ``ceil(40 / FINE_LANES)`` passes.
4. Bilateral phase: 25 integer positions in five passes, one per vertical
   offset.
5. Error surface, result formatting and the result link.

The window of the next base is loaded into the other window buffer while the
current base is searched, and the original of the next unit goes into the
other half of the original SRAM.

Function
--------

The model in ``model/`` is the reference. The arithmetic below is exact.
All samples are 8-bit unsigned, all shifts are arithmetic and ``>>`` rounds
towards minus infinity.

Inputs of one base
~~~~~~~~~~~~~~~~~~

``W0[y][x]`` and ``W1[y][x]`` (``0 <= x, y < 64``) are the L0 and L1 windows.
The unit's block lies at window position (24, 24) when the offset is zero, so
it has 24 samples of margin on every side. ``O[i][j]`` (``0 <= i, j < 16``)
is the original unit.

The base motion vectors are given in quarter samples in the descriptor. The
window is cut around their integer part, so only the two fractional bits of
each component are used by the engine: ``fx0, fy0`` for L0 and ``fx1, fy1``
for L1, each 0 to 3.

Decimated level
~~~~~~~~~~~~~~~

::

   D[y][x]  = (W[2y][2x] + W[2y][2x+1] + W[2y+1][2x] + W[2y+1][2x+1] + 2) >> 2    0 <= x, y < 32
   DO[i][j] = (O[2i][2j] + O[2i][2j+1] + O[2i+1][2j] + O[2i+1][2j+1] + 2) >> 2    0 <= i, j < 8

Directions
~~~~~~~~~~

Both searches use the same eight directions, indexed by the three low bits
of the candidate index:

=========  ========  ========  ========  ========  ========  ========  ========  ========
direction  0         1         2         3         4         5         6         7
=========  ========  ========  ========  ========  ========  ========  ========  ========
(x, y)     (1, 0)    (-1, 0)   (0, 1)    (0, -1)   (1, 1)    (1, -1)   (-1, 1)   (-1, -1)
=========  ========  ========  ========  ========  ========  ========  ========  ========

Coarse search
~~~~~~~~~~~~~

Coarse candidate ``c`` (0 to 15) has the decimated offset
``(dx, dy) = s * direction[c % 8]`` with ``s = 4`` for ``c < 8`` and ``s = 8``
otherwise, that is 8 and 16 full-resolution samples. L0 takes the offset and
L1 its mirror::

   A(i, j)    = (D0[12+dy+i][12+dx+j] + D1[12-dy+i][12-dx+j] + 1) >> 1
   CSAD[c]    = sum over 0 <= i, j < 8 of |A(i, j) - DO[i][j]|

The coarse winner ``cw`` has the least CSAD, ties going to the lower index.
Its offset in quarter samples is ``C = 8 * (dx, dy)``. The base fractions are
not used on the decimated level.

Fine search
~~~~~~~~~~~

Fine candidate ``k`` (0 to 39) has the distance index ``d = k >> 3`` and the
offset ``F = (1 << d) * direction[k % 8]`` in quarter samples, which gives
distances of 1/4, 1/2, 1, 2 and 4 samples. Its total offset is ``T = C + F``.
Sample (i, j) of the prediction of list l is taken at the quarter-sample
position::

   X0 = 4 * (24 + j) + fx0 + T.x        Y0 = 4 * (24 + i) + fy0 + T.y
   X1 = 4 * (24 + j) + fx1 - T.x        Y1 = 4 * (24 + i) + fy1 - T.y

Bilinear interpolation at quarter position (X, Y), with ``x = X >> 2``,
``u = X & 3``, ``y = Y >> 2`` and ``v = Y & 3``::

   top    = (4 - u) * W[y][x]   + u * W[y][x+1]
   bottom = (4 - u) * W[y+1][x] + u * W[y+1][x+1]
   P      = ((4 - v) * top + v * bottom + 8) >> 4

The samples at ``x+1`` and ``y+1`` are read even when their weight is zero.
The rounded bi-average and the distortion are::

   B(i, j)  = (P0(i, j) + P1(i, j) + 1) >> 1
   FSAD[k]  = sum over 0 <= i, j < 16 of |B(i, j) - O[i][j]|

Cost
~~~~

The configuration bank that the descriptor names gives ``lambda`` (12 bits,
unsigned) and the distance table ``rate[0..6]`` (8 bits each, unsigned),
indexed by distance: 1/4, 1/2, 1, 2, 4, 8 and 16 samples. The rate of a fine
candidate counts the coarse and the fine distance::

   R[k]     = rate[5 + (cw >> 3)] + rate[k >> 3]
   cost[k]  = FSAD[k] + ((lambda * R[k]) >> 4)

The fine winner ``fw`` has the least cost, ties going to the lower index.
Costs are at most 195,808 and fit 18 bits.

Bilateral refinement
~~~~~~~~~~~~~~~~~~~~

Around the fine winner's total offset ``T* = C + F[fw]`` the engine scores the
25 integer positions (u, v) with ``-2 <= u, v <= 2``. L0 takes the offset
``T* + 4 * (u, v)`` and L1 its mirror, with the same interpolation as the
fine search, and the distortion is taken between the two predictions::

   BSAD[u][v] = sum over 0 <= i, j < 16 of |P0(i, j) - P1(i, j)|

The integer minimum (u*, v*) has the least BSAD, ties going to the lower
position index ``5 * (v + 2) + (u + 2)``.

Error surface
~~~~~~~~~~~~~

If ``|u*| < 2`` and ``|v*| < 2`` the sub-sample offset of each axis is taken
from the minimum and its two neighbours on that axis. For x these are
``Em = BSAD[u*-1][v*]``, ``E0 = BSAD[u*][v*]`` and ``Ep = BSAD[u*+1][v*]``::

   den = Em + Ep - 2 * E0
   q   = (16 * |Em - Ep| + den) // (2 * den)       integer division
   sub = q if Em > Ep, -q if Em < Ep, 0 if Em = Ep

``q`` is at most 8, so ``sub`` lies in -8 to 8 sixteenths. If the minimum lies
on the edge of the search range (``|u*| = 2`` or ``|v*| = 2``) both offsets
are zero. The denominator is always at least 1: the minus neighbour has the
lower position index, so it is strictly greater than the minimum (ties go to
the lower index), and the plus neighbour is not less. Three equal SADs
therefore put the minimum on the minus side and, in a flat surface, on the
edge at (-2, -2).
The refinement reported in 1/16 sample is::

   rx = 16 * u* + sub_x        ry = 16 * v* + sub_y        (-32 to 32)

Pass schedule
-------------

The fine lanes work in passes. Each lane takes one candidate per pass, and
the candidates are handed out in order of their vertical offset ``F.y``, then
by index, so that the rows of one pass lie close together. Pass p gives lane
l the candidate ``order[p * FINE_LANES + l]``; lanes past the 40th candidate
are idle in the last pass. For six lanes:

====  ===========================================================================
pass  candidates for lanes 0 to 5, with (F.x, F.y) in quarter samples
====  ===========================================================================
0     35 (0,-16), 37 (16,-16), 39 (-16,-16), 27 (0,-8), 29 (8,-8), 31 (-8,-8)
1     19 (0,-4), 21 (4,-4), 23 (-4,-4), 11 (0,-2), 13 (2,-2), 15 (-2,-2)
2     3 (0,-1), 5 (1,-1), 7 (-1,-1), 0 (1,0), 1 (-1,0), 8 (2,0)
3     9 (-2,0), 16 (4,0), 17 (-4,0), 24 (8,0), 25 (-8,0), 32 (16,0)
4     33 (-16,0), 2 (0,1), 4 (1,1), 6 (-1,1), 10 (0,2), 12 (2,2)
5     14 (-2,2), 18 (0,4), 20 (4,4), 22 (-4,4), 26 (0,8), 28 (8,8)
6     30 (-8,8), 34 (0,16), 36 (16,16), 38 (-16,16), idle, idle
====  ===========================================================================

The bilateral phase runs five passes, one for each ``v`` from -2 to 2, and
lane l takes ``u = l - 2``. Lanes 5 and up are idle in bilateral passes, so
``FINE_LANES`` must be at least 5.

Streaming a pass
~~~~~~~~~~~~~~~~

A 128-bit read gives 16 samples of one window row. For each row of a pass
the fine source reads three consecutive words of L0 and three of L1, one word
of each list per cycle, starting at the word that holds ``min_left``, the
leftmost integer column that a lane of the pass needs. It shifts the 48
samples once for all lanes and broadcasts 25 samples of each list from
``min_left`` on. Each lane selects its 17 samples (16 plus one for the
interpolation) at its own offset from ``min_left``, which is at most 8 in
fine and 4 in bilateral passes.

The top row of lane l in list 0 is ``top0[l] = Y0 >> 2`` at ``i = 0``, and in
list 1 ``top1[l]``. A fine pass streams L0 from ``min(top0)`` and L1 from
``min(top1)`` for ``17 + LAG`` rows. A lane's lag, the larger of
``top0[l] - min(top0)`` and ``top1[l] - min(top1)``, is at most ``LAG``, which
is 2 for five or six lanes and 3 for seven or eight. Because L0 and L1 move
in opposite directions with the offset, the list whose rows arrive first is
interpolated at once and held in a short delay line in each lane, together
with the original, until the other list's rows arrive. A fine pass takes 57 cycles at six
lanes. The original rows are broadcast once per pass and delayed in each lane
by at most ``LAG`` rows. A bilateral pass streams 17 rows, since all its
lanes share one vertical offset.

Memories
--------

==========================  ===============  ==============================================
instance                    macro            contents
==========================  ===============  ==============================================
``u_win_l0_a``, ``_b``      fakeram_256x128  L0 window of one base, row y word q at ``4y + q``
``u_win_l1_a``, ``_b``      fakeram_256x128  L1 window of one base, same map
``u_dec_l0``, ``u_dec_l1``  fakeram7_64x256  decimated row y of buffer h at ``32h + y``
``u_orig``                  fakeram7_64x256  original of one unit per half
==========================  ===============  ==============================================

Word q of a window row holds samples ``16q`` to ``16q + 15``, sample ``16q + s``
in bits ``8s + 7`` to ``8s``. A decimated word holds the 32 samples of one
decimated row in the same order.

The original half h holds, at ``32h + r`` for ``r`` 0 to 7, rows ``2r`` (bits
127 to 0) and ``2r + 1`` (bits 255 to 128), and at ``32h + 8`` and ``32h + 9``
the decimated original, rows 0 to 3 and 4 to 7, row ``i % 4`` in bits
``64 (i % 4) + 63`` to ``64 (i % 4)``.

The window buffers are swapped by macro (``_a`` and ``_b``) and the
decimated levels by address half, together: buffer h is macro ``_a`` or
``_b`` and decimated half h. The decimated and original macros are single
ported. A read always wins, and a write that meets a read is held for the
next free cycle.

Each macro has a typical Liberty view only. Its timing is derated by 10% and
the figures that rest on it are estimates.

Cycle budget
------------

The block is built with five lanes (``FINE_LANES`` = 5), the accepted count
nearest the planned size. The budget below is for five lanes, with six for
comparison.

============================================  ===========  ===========  ===========
phase                                         passes       five lanes   six lanes
============================================  ===========  ===========  ===========
decimated original load and coarse start                   6            6
coarse, five sweeps of eight row pairs        5            40           40
last coarse row to first fine read (bound 9)               7            7
fine, 40 offsets, 19 rows of three reads      8 or 7       456          399
fine winner to first bilateral read                        about 20     about 20
bilateral, 17 rows of three reads             5            255          255
error surface, cost, result                                about 26     about 26
base, worst                                                about 810    about 753
============================================  ===========  ===========  ===========

The workload run of the bench measures 811 cycles a base and 1,622 a unit at
five lanes (755 and 1,510 at six), against 900 and 1,800.

A unit is two bases, about 1,620 of 1,800 cycles at five lanes. The window of the next
base takes 512 cycles at one beat every second cycle (each 256-bit beat is two
128-bit writes), plus up to 40 decimated writes held back by coarse reads, so
it is hidden behind the search when the sender keeps up.

The coarse-to-fine bound counts from the cycle in which the last decimated
row pair enters the coarse array to the cycle in which the first fine window
read is presented to a window macro: two cycles to finish the last row's
SADs, two for the 16-way compare, one for the fine origin and first word
address, one register stage on the wire to the window macros and one to
present the address, 7 of the 9 allowed.

Configuration banks
-------------------

Software writes lambda and the distance table into one of two banks in the
fabric clock domain and then commits that bank. A commit copies the whole
bank into its shadow in the compute domain. Every command descriptor names
the bank that its unit uses, so the values of one picture are tied to the
command stream and never torn.

The copy of bank b is made only when no accepted, unfinished unit names bank
b. A unit counts as accepted once its descriptor has been taken and as
finished once the result of its second base is formed. A descriptor that
names bank b and is taken while the commit of bank b is waiting, or before
bank b has been copied since the last compute reset, is held until the copy
is done and then uses the new values. A descriptor taken before the hclk edge
that ends the COMMIT write's data phase uses the old values, one taken one
hclk and four clk cycles after that edge or later uses the new values, and
one in between either, the same for both bases. Such a held descriptor does
not delay the copy, so a descriptor that arrives ahead of its bank's first
commit waits for that commit and nothing deadlocks. The engine takes one
descriptor ahead of the unit being searched, so a held descriptor stops the
command link until its copy is done.

The commit is a four-phase request and acknowledge between the clocks. While
a commit is pending its bank's registers are read-only, so the data that
crosses is stable for as long as the compute side may copy it.

Clocks and resets
-----------------

``clk`` (943 ps) and ``hclk`` (2.5 ns) are asynchronous. Only the
configuration banks, the commit handshake and the result count cross between
them. Either clock may run slower than rated, as long as clk stays faster
than hclk.

``rst_n`` is asserted asynchronously and released through a reset synchronizer
in each domain. In the compute domain every register but the result count is
reset synchronously from the synchronizer's output, and every valid and ready
output of the compute links is forced low as soon as ``rst_n`` falls. The
fabric domain takes the compute reset through a further two-flop synchronizer,
so that all its registers see it at the same hclk edge, at most three hclk
cycles after ``rst_n`` falls. It sees the compute reset until up to four hclk
cycles after ``rst_n`` rises, and a COMMIT written while it sees it is
abandoned with the aborted bit set. On seeing it, the fabric side clears the
bank valid bits, abandons a pending commit (setting the aborted bit) and
clears the commit handshake. Until then STATUS still shows the state from before the
reset, and a commit whose copy was made just before the reset can still
complete there, with its bank marked valid for those few cycles. The compute
side never uses such a bank, since its shadow is cleared and no unit starts on
a bank that has not been copied since the compute reset.

``hresetn`` follows the AHB convention: it may be asserted at any time and is
released on an hclk edge. It resets the fabric registers synchronously at
the next hclk edge, except one flop that it clears at once, which holds
``hreadyout`` high from the moment ``hresetn`` is low. A transfer in the first
cycle after release is taken. The bank data registers are not reset.

A fabric reset alone clears the bank valid bits, the pending commit and the
counters. The compute side keeps running on its shadows. Its half of the
handshake sees the request fall and drops the acknowledge, so it takes no
false request at release.

A compute reset alone drops every unit in flight, empties all buffers, clears
both shadows and holds every compute link's valid and ready low. Every
partner on the compute links is reset with the engine, so beat counts start
together. After release software must commit both banks again.

=================  ================================================================
reset              minimum length
=================  ================================================================
``rst_n``          4 clk cycles and 4 hclk cycles, both clocks running
``hresetn``        4 hclk cycles, both clocks running
=================  ================================================================

The compute length covers the two-stage synchronizers in both domains and the
clock-gate enables, so every gated register sees its synchronous reset. The
fabric length lets the compute side see the request fall and drop the
acknowledge before the fabric side leaves reset.

In scan shift and capture (``test_mode`` at 1) both reset synchronizers are
bypassed and their outputs follow the reset pins.

Clock gates
-----------

Each unit's registers sit behind a clock gate of their own, whose enable comes
from registers of the compute domain, never from a link's valid input, which
arrives late in the cycle. The window and original writers keep their gates
open while their link's ready is high or rises at the next edge, and until
every write of a taken beat is done. The coarse array, fine source and error
surface are clocked while a search runs, each fine lane while the fine source
feeds it, and the cost unit also while a result waits. In reset every
enable is forced on, and with ``scan_en`` high every gate passes the clock.

Size
----

The statement of work plans the block at about 50,000 placed cells, and
sign-off bounds the synthesized netlist at 1.5 times that, 75,000 cells
without buffers and ties. The block misses the bound. At five lanes
synthesis of the frozen RTL gives 83,433 standard cells besides the seven
SRAM macros, 78,008 of them without buffers and ties (sign-off's ``size``
check on the synthesis of commit aa3630f), 1.56 times the planned size.

The cause is the lane count. The lane study (``runs/synth_lanes.rst``)
synthesized every accepted lane count. On the RTL of commit 5fc9edc it gave
84,968 cells at five lanes and 92,078 at six, so each lane adds about 7,100
cells, and five is the smallest accepted count. The design is neither padded
nor cut to approach the planned size, and every cell serves the function.

Floorplan
---------

The block is a 4:1 rectangle that sits between the reference cache on the
north side and mode decision on the south side. All seven macros stand flush
with the south core edge, each turned (R0 or MY) so that its pin edge faces
the logic that it serves. A band of rows runs above them over the whole
width, and the channels between facing macros are 15 um wide so that their
rows get taps.

=====================  ===========  ============================================================
zone, west to east     width (um)   contents
=====================  ===========  ============================================================
fabric and control     40           AHB-Lite slave, configuration crossing, reset synchronizers,
                                    sequencer; AHB-Lite, clock, reset and scan pins (west edge),
                                    command pins (south edge)
decimated and coarse   82           ``u_dec_l0`` (MY) and ``u_dec_l1`` (R0) facing the coarse
                                    array's channel, which also fills the band above them
L0 pair                49           ``u_win_l0_a`` (MY) and ``u_win_l0_b`` (R0)
west lanes             53           lanes 0 to 2
center                 50           ``u_orig``, window writer, fine source, cost unit and error
                                    surface; window pins above (north edge), original and result
                                    pins below (south edge)
east lanes             53           lanes 3 to 5
L1 pair                49           ``u_win_l1_a`` (MY) and ``u_win_l1_b`` (R0)
=====================  ===========  ============================================================

The zone widths are those of the plan's first estimate (a core of about 376 x
94 um), scaled to the core. At RTL freeze the outline was sized from the
synthesized cell area and the macro area at 52% utilization with a 4:1 aspect
ratio, which gave a die of 415.80 x 103.95 um and a core of 413.64 x 101.79
um. The floorplan script keeps that outline, and the window macros (84 um)
fix the least core height at about 92 um. The netlist now gives 11,360 um2 of
cells, counted as scan flops, and 10,286 um2 of macros, 51.4% of the core.
The channels come out at 23.7 um between the decimated macros, 20.5 um in
each window pair and 21.8 um beside ``u_orig``.

The lanes sit between the two window pairs, so the row broadcast leaves the
center in both directions and reaches every lane without crossing a macro.
Over a window macro only M6 runs east and west, since the macro blocks M1 to
M4, so only that list's read and write buses, the coarse winner and the
serialized decimated write (32 bits a cycle) cross one, about 320 nets.

Power comes in on a mesh of 2-um M9 straps at a 12.5-um pitch and 2-um M8
straps at a 10.8-um pitch, with 0.544-um M7 straps, the M5 and M6 straps that
also reach the macros' M4 pins, and M1 and M2 rails. Signals route on M2 to
M7 and clocks on M5 to M7. Static IR drop is judged with a 50-um bump array,
VDD and VSS alternating, each bump on a 20-um pad over the M9 straps.
