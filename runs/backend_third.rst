Third full pass: grid, chain order, hold repair and the ECO stage
=================================================================

The frozen RTL (85a6a59) went through the whole flow from a fresh clone on 8
threads, with the grid, scan and hold changes of b12c8d7 and the tree
without dummy loads of a9f51c0 (``ir_drop.rst``, ``hold_cells.rst``). The
clock-tree stage ran twice: the first tree, with dummy loads, was stopped at
the start of routing once the trial without them had shown fewer cells and
less spread. The ECO stage ran six times on the routed block before it
closed; the first five taught the fixes listed below.

Stage times (8 threads)::

   synthesis    108 s        placement   585 s
   clock tree   251 s        route      1963 s (repair 164 s, detailed 1693 s)
   final        129 s        ECO         305 s
   peak memory 17.4 GB, in detailed routing

Figures by stage (ps)::

   floorplan: die 415.800 x 103.950 um, core 413.640 x 101.790 um, 377 rows
   placed     clk WNS +30.0 (placement parasitics), -14.0 (global route), 89,115 cells, 52.1%
   clock tree after repair    slow setup -0.0  hold +11.9   fast hold +9.8 (2,435 hold cells)
   global route before repair slow setup -31.8 hold -0.6    fast hold -1.4
   global route after repair  slow setup -5.1  hold +10.6   fast hold +5.3 (273 hold cells)
   detailed route: 0 markers
   final, extracted           slow setup +11.6 hold +7.7    fast hold -3.3 (one endpoint)
   ECO, extracted             slow setup +6.7  hold +7.8    fast hold +5.4
   cells 87,849 (SL 6.9%, R 76.9%, L 16.2%), 53.4%, clkbuf 1,173, hold 2,708

The whole sign-off run on the final stage's block (before the ECO, a
configuration copy under the build folder) passed every check but slack:
hold at FF was -3.3 ps on one endpoint in ``func`` (the QN of
``u_coarse_array.g_column[1].g_sample[6].value_l0[7]`` straight into the SI
of ``u_sequencer.current_fraction[8]``) and on four in ``shift``. Drop was
2.38% on VDD and 1.70% on VSS, no pin missed its slew limit, and setup was
+5.6 ps at SS (the flow's extraction read +11.6 ps).

ECO stage
---------

=====  ============================================  =====================================
run    what happened                                 fix
=====  ============================================  =====================================
1      detailed route stopped on DRT-1231, the SE    route that pin's net again and retry
       pin of ``u_window_writer.beat_samples[169]``
2      the error carries only its code, so the       read the pin from the router's log,
       retry could not find the pin                  caught with ``utl::teeStringBegin``
3      routed after one retry (1,300 s), but 11      electrical repair only where a pin
       shorts stayed: the 10% slew margin had        misses; hold mended first by slower
       resized a buffer that then moved 19.7 um      flavours of the same footprint
4      an STA assertion: path objects used after     work from endpoint and cell names
       a swap rebuilt the timing graph
5      EST-0104 in the resizer after the swaps,      parasitics set up again after the
       then hold -16.8 ps: the swapped cells' nets   swaps, and the swaps made with the
       had lost their wires inside the incremental   incremental global route closed
       global route
6      nine swaps, no cell added or moved, no net    closed
       routed: hold +5.4 ps at FF, setup +6.7 ps
=====  ============================================  =====================================

The sixth run swapped the launching flop of the failing path (SDFHx1 LVT to
RVT, clock to QN 45.7 to 55.6 ps at FF) and eight cells on other paths
inside the 5-ps margin. Each swap was kept only where the endpoint gained,
the total hold miss at FF did not grow and the worst setup at SS stayed at
10 ps or as it was.

Left open
---------

The whole sign-off run on the sixth ECO run's block was stopped after its
first checks, because the ECO was being changed for the shift mode. Slack
failed there: hold at FF in ``shift`` was -1.9 ps from ``scan_en`` to SE of
``u_config_sync.request_compute[0]`` and ``[1]`` and -1.1 ps to
``u_config_sync.u_acknowledge_sync.d[0]`` (the tester budget's minimum
input delay of 0, at the reference register's arrival). The path is two R
buffers into the pin, so no swap can slow it, and a swap of the capturing
flop to RVT gained only 1.7 ps in a trial session. A session with the fast
corner alone reads these endpoints as sign-off does, and one with both
corners reads them at -4.3 ps, yet the ECO stage's resizer reported no hold
miss in the shift mode (RSZ-0033), and its last step, a delay cell at each
endpoint still inside the margin, found none in that session either (runs
7 to 10, commits 5a811c4 to 134f48d, each with the same nine swaps). These
three endpoints stand in ``signoff/pending``. The next attempt is the delay
cells written from a session with only the fast corner loaded.
