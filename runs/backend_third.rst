Third full pass: grid, chain order, hold repair and the ECO stage
=================================================================

The frozen RTL (85a6a59) went through the whole flow from a fresh clone on 8
threads, with the grid, scan and hold changes of b12c8d7 and the tree
without dummy loads of a9f51c0 (``ir_drop.rst``, ``hold_cells.rst``). The
clock-tree stage ran twice: the first tree, with dummy loads, was stopped at
the start of routing once the trial without them had shown fewer cells and
less spread. The ECO stage ran fourteen times on the routed block before
it closed; the runs before the last taught the fixes listed below.

Stage times (8 threads)::

   synthesis    108 s        placement   585 s
   clock tree   251 s        route      1963 s (repair 164 s, detailed 1693 s)
   final        129 s        ECO        4542 s (detailed 3846 s in four attempts)
   peak memory 20.4 GB, in the ECO's detailed routing

Figures by stage (ps)::

   floorplan: die 415.800 x 103.950 um, core 413.640 x 101.790 um, 377 rows
   placed     clk WNS +30.0 (placement parasitics), -14.0 (global route), 89,115 cells, 52.1%
   clock tree after repair    slow setup -0.0  hold +11.9   fast hold +9.8 (2,435 hold cells)
   global route before repair slow setup -31.8 hold -0.6    fast hold -1.4
   global route after repair  slow setup -5.1  hold +10.6   fast hold +5.3 (273 hold cells)
   detailed route: 0 markers
   final, extracted           slow setup +11.6 hold +7.7    fast hold -3.3 (one endpoint)
   ECO, extracted             slow setup +6.7  hold +7.8    fast hold +5.4 (shift +5.4)
   cells 87,852 (SL 6.9%, R 76.9%, L 16.2%), 53.4%, clkbuf 1,173, hold 2,708,
   three shift delay cells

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
6      nine swaps, no cell added or moved, no net    ``func`` closed; ``shift`` -1.9 ps
       routed: hold +5.4 ps at FF, setup +6.7 ps     at FF on three scan_en-to-SE
                                                     endpoints (partial sign-off run)
7-10   the shift step's resizer and its delay-cell   see runs 11 and 12
       step found no miss (RSZ-0033)
11     cause found: the stage's first read of the    take the case analysis off before
       SDC held scan_en and test_mode at 0, and a    the free read, and rst_n's after
       second read_sdc adds to the first, so every   each shift read
       scan_en path stayed untimed; timed, the
       resizer saw three misses (-2.2 ps) and then
       read them at +5.4 ps with no cell added, as
       it re-estimates the nets that it times
12     delay cells chosen in the shift mode on the   one library cell for
       extraction, before the resizer; stopped on    ``insert_buffer``
       STA-0116 (the cell is in each corner's
       library)
13     three HB4xp67 delay cells at the SE pins,     markers left after routing send
       ten swaps; after the DRT-1231 retry the       their nets back to the router
       router left one M4 short marker between
       ``_009821_`` and ``net8061`` at
       (67.60, 56.50)
14     both nets routed twice more, the marker       stands; see below
       stayed in place; shift hold +5.4 ps at FF
=====  ============================================  =====================================

The sixth run swapped the launching flop of the failing ``func`` path
(SDFHx1 LVT to RVT, clock to QN 45.7 to 55.6 ps at FF) and eight cells on
other paths inside the 5-ps margin. Each swap was kept only where the
endpoint gained, the total hold miss at FF did not grow and the worst setup
at SS stayed at 10 ps or as it was.

The shift misses of run 6 were ``scan_en`` to SE of
``u_config_sync.request_compute[0]`` and ``[1]`` and of
``u_config_sync.u_acknowledge_sync.d[0]`` (the tester budget's minimum
input delay of 0, at the reference register's arrival), through two R
buffers that no swap can slow. Runs 7 to 10 never saw them, since the
functional read's case analysis on ``scan_en`` stayed in force (run 11).
Runs 13 and 14 put one HB4xp67 delay cell at each of the three pins; the
flow's extraction then reads +5.4 ps at FF in both modes.

Run 14 (commit 0ee23cc) is the closed block. It took 4,542 s at 8 threads
and 20.4 GB, 3,846 s of it in four detailed routes: the first stopped on
DRT-1231 at the SE pin of ``u_window_writer.beat_samples[169]``, and the
last two rerouted the two nets of the marker, which each time ended in the
same place. Sign-off's ``drc`` and ``lvs`` passed on run 13's block with the
same marker (whole trial run, below), so the router's marker is taken as
one that the kit's deck and the connectivity trace do not see; it is listed
as a weakness, and the retry costs about 25 minutes of routing for nothing.

Sign-off
--------

A whole trial run on run 13's block (configuration copy under the build
folder, without the fault entries) passed 27 checks; only ``record`` failed,
since the copy's name had no row. The run of record is ``make signoff
SIGNOFF_ARGS=--record`` in the clean clone at commit 4f01075, on run 14's
block: SIGNOFF PASS, 28 checks passed (faults 6 of 6), and every own check
passed (``scan-sim``, ``reset-sim``, ``bound``, ``bound-netlist``,
``vt-final``, ``port-regs``), 2,884 s at 8 cores with other runs beside it.
``lock`` and ``rebuilt`` had nothing to judge there (no lock copy beside the
clone, and the views were not yet included); the release run below judges
both. From its report::

   setup +4.6 ps at SS (func), hold +5.4 ps at FF (func and shift)
   drop 2.39% on VDD (clkbuf_macro_1), 1.70% on VSS
   power 76.08 mW at TT (clock 11.56, leakage 1.0072, SRAMs 30.07)
   87,852 cells, 53.4%, wire 515,693 um, cell area 12,060.8 um2

The release run (``signoff run signoff/fragaria_mmvd.toml --release``,
commit 19507bd, with the views included and the lock beside the clone)
ended in SIGNOFF PASS, 31 checks passed, ``lock``, ``rebuilt`` and
``record`` among them (2,360 s at 7 cores).
