First full pass: clock tree, routing and GDS of the five-lane block
====================================================================

The RTL of commit 85a6a59 (five lanes) went from a clean checkout through
``make final`` on 8 threads in one build folder: synthesis, floorplan and
grid, placement with scan, clock tree, routing, fill and GDS. The route
stage stopped once and was resumed by make after the fix below (commit
c98a5ab); the clock-tree stage ran again then, since commit 39034f4 had
added the port-register step to it.

Stage times (8 threads)::

   synthesis    125 s        placement   764 s (global placement 613 s)
   clock tree   273 s        route      4227 s (repair 2294 s, detailed 1798 s)
   final        132 s        peak memory 17.5 GB, in detailed routing

Placement
---------

repair_tie_fanout gave every tied pin its own tie (26 TIELO, 6 TIEHI), and the
chains were stitched by clock-gate branch (chain 0 has 790 flops, chain 15
194 on hclk)::

   setup at the slow corner, ideal clocks, placement parasitics (ps)
   clk   WNS     30.1  TNS        0.0  failing endpoints 0
   core 412.56 x 101.52 um, cells 88733, cell area 11617.3 um2, macro area 10286.2 um2, utilization 52.3%
   global route on M2-M7: usage 16.77%, overflow 0 (horizontal 0, vertical 0)
   clk   WNS    -48.7  TNS     -194.8  failing endpoints 22

Clock tree
----------

With the writers' clock gates now enabled from registers (commit 85a6a59),
the tree left clk 1.6 ps short before any route, where the earlier trial had
been 97 ps short. Two port registers were moved to leaf nets nearer the mean
(+34.9 and +33.8 ps to within 2 ps)::

   before repair, placement parasitics (ps)
   slow  setup WNS  -186.2 TNS   -3877.1  hold WNS   -98.0 TNS   -7471.7
   fast  setup WNS   148.5 TNS       0.0  hold WNS   -90.6 TNS  -14579.0
   after repair (hold margin 10 ps), placement parasitics (ps)
   slow  setup WNS    -1.6 TNS      -3.4  hold WNS    12.4 TNS       0.0
   fast  setup WNS   154.8 TNS       0.0  hold WNS     8.4 TNS       0.0
   clock  clk slow    11856 registers, 429.3 to 544.1 ps, mean 504.4, spread 114.8

Route: the first attempt stopped
--------------------------------

The first route ran repair_timing inside the router's incremental mode and
stopped in its first pass::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -37.254 | -100077.0 | -2408.4 | 229 | g_lane\[0\].u_lane.g_difference\[4\].late\[7\]$_DFF_P_/D
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (10, 143) usage=65535 limit=3300

A usage of 65535 is a count that went below zero. Repair now runs on the
global-route estimates without the incremental mode, followed by a whole
global route, which takes under a minute here. A test on the same clock-tree
database (two setup passes, then a second global route) ran through, and
the hold margin rose from 10 to 20 ps (commit c98a5ab), since the earlier
trial had read 24 ps less hold at FF after extraction than at global route.

Route: hold repair on which estimates
-------------------------------------

Repair on global-route estimates took 38 minutes, nearly all of it in hold
repair, where every hold buffer sent the global router over the whole grid
again (seen in a stack sample: RepairHold::makeHoldDelay,
EstimateParasitics::updateParasitics, FastRouteCore::run). A second run
of the same database in another folder repaired hold on placement estimates
instead, and took 265 s. Global-route slack after each (ps)::

   hold repair on global-route estimates (kept; 7,287 hold buffers)
   slow  setup WNS   -10.3 TNS     -43.6  hold WNS    24.9
   fast  setup WNS   174.7 TNS       0.0  hold WNS    13.1
   hold repair on placement estimates (7,991 hold buffers)
   slow  setup WNS   -13.3 TNS     -99.4  hold WNS    19.5
   fast  setup WNS   172.3 TNS       0.0  hold WNS    -3.0

The placement estimates left hold 3 ps short at FF with more buffers, so the
route stage keeps the global-route estimates and their run time; the second
run was stopped at the start of detailed routing.

Detailed route, fill and extraction
-----------------------------------

Detailed routing reached 0 markers (539,457 um of wire, 896,625 vias; M2
107,243, M3 171,148, M4 136,926, M5 42,901, M6 79,930, M7 1,307 um). The
kit's LEFs carry no antenna rules, so check_antennas finds nothing. After
fill, the kit's extraction rules gave in the functional mode (ps)::

   extracted parasitics, functional mode (ps)
   slow  setup WNS     2.7 TNS       0.0  hold WNS    25.9 TNS       0.0  clk     2.7  hclk   359.9
   fast  setup WNS   217.2 TNS       0.0  hold WNS     0.3 TNS       0.0  clk   217.2  hclk   727.8
   clock  clk slow    11856 registers, 384.4 to 492.9 ps, mean 450.0, spread 108.5
   clock  clk fast    11856 registers, 228.0 to 304.3 ps, mean 267.6, spread 76.4
   cells 96074 (R 78.5%, SL 6.4%, L 15.1%), utilization 55.0%, added: clkbuf 1165 clkload 914 hold 10391

The worst setup path at SS is in the coarse array, from a row register to
a pair sum (+2.7 ps), and the next are the lanes' chunk sums (+7.8 ps). The
worst hold path at FF runs from the base_done register to the sequencer
(+0.3 ps), then from the cost unit's rate register to a coarse SAD (+2.2 ps)
and from scan_in[2] (+4.6 ps). The flow's own report also shows eight slew misses at SS (worst 482.8 ps
against 320 ps, on u_cost_unit.unit_tag[3]/SI, a chain's scan-in wire, and
443.8 ps at result_data[23]'s register output); none at FF.

The SRAMs' clocks lead the register mean by 27 to 113 ps at SS after
extraction (the window macros most), against the 60 ps aimed at in the
tree stage; the wire to each macro's clock pin came out slower than its
estimate.

What follows
------------

- The slew misses and any sign-off timing miss go to a scripted ECO on the
  routed database (repair_design and repair_timing with extracted
  parasitics, then an incremental detailed route).
- The hold margin of 20 ps at global route cost 7,287 buffers, most on
  endpoints that had 0 to 20 ps; hold at FF came out at +0.3 ps.
- The sign-off's rtl check failed on this netlist, with equiv and gatesim
  passing; the cause and its fix in synthesis are in ``rtl_check.rst``.

Whole sign-off run and the own checks
-------------------------------------

``signoff run signoff/fragaria_mmvd.toml -j 8`` on this block, from the
clean checkout at c98a5ab, took 1,194 s (12.3 GB at most)::

   SIGNOFF FAIL fragaria_mmvd (not signed off): 9 passed; failed: gatesim, equiv, structure,
   crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics;
   open: rtl, ir, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt,
   levels, faults

Each of the fourteen failed checks passed all its own items and failed only
on its row in signoff/pending, which still said that the block was not yet
routed ("nothing fails under the pending row ...: remove the row"). The real
misses::

   rtl       fail registers: 4930 of 12065 registers' next states differ from the RTL
   ir        fail drop/VDD: 4.1761 % (at most 3), 29.2 mV at clkbuf_3_2__f_source_clk (191.268, 59.13)
             fail drop/VSS: 3.5737 % (at most 3), 25 mV at clkbuf_3_7__f_g_lane[4].u_cg_lane.gated_clk (279.936, 73.98)
   slack     fail removal/shift/FF: -0.069767 ns (at least 0), rst_n to u_reset_sync_clk.stage1$_DFF_PN0_/RESETN
   clocks    fail slew/func/TT: 101.96 ps (at most 60), base_index$_SDFF_PN0_/CLK; 1 of 12052 pins over
   electrical fail slew/func/SS: 8 pins over; worst u_cost_unit.unit_tag[3]$_DFFE_PP_/SI 0.4828 ns (at most 0.32)
   record    runs/signoff.csv has no row for fragaria_mmvd

Setup and hold passed in ``func`` at SS, TT and FF (setup +2.7 ps at SS, hold
+0.3 ps at FF) and setup and hold in ``shift``; gatesim passed 20 runs on
the synthesized and the routed netlist; DRC found no marker outside the 17
rules that stock blocks break (on 93 of 462 windows); power 79.1 mW on the
workload (the SRAMs' share an estimate). The register that fails the clock
slew sits on a trunk net of the tree (clknet_1_1_0_clk_regs, which drives
eleven leaf buffers from 40 to 250 um), where the tree builder left it.

``make -k scan-sim reset-sim bound bound-netlist vt-final port-regs`` on the
same build (commit 3050b27, whose flow changes touch only these checks and
the picture) passed: all 16 chains shifted (790 or 791 flops on clk, 194 on
hclk), RESET PASS on the RTL and on the routed netlist, with the negative
case failing as it must, 7 cycles over 48 bases at the routed netlist's
macro pins, SLVT 6.4% and RVT 78.5% of 96,074 cells, and the port registers
on clk at 422.9 to 479.7 ps at SS (worst offset 29.7 ps) and 251.4 to 298.9
ps at FF (31.3 ps).
