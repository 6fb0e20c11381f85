Build b16: the block laid out again with four mends
===================================================

Four faults of the closed block needed changes to the RTL, the flow or the
constraints, so the block was laid out once more from an empty build folder
(``make leakage`` on 8 threads, then ``make -j 6 views``) with all of them:

- ``hreadyout`` stayed low for half a cycle when ``hresetn`` fell between
  hclk edges in the first cycle of an ERROR response, because it came from
  the data-phase register ``data_valid``, which the reset clears only at
  the next edge. The bench's ``reset_fabric`` run now drives that case (a
  read of 0x100, ``hresetn`` falling 1.25 ns after the address edge) and
  failed on the old RTL::

     ERROR at 25222.790 ns, clk cycle 26747: hreadyout 0 0.1 ns after hresetn fell between hclk edges in the first ERROR cycle
     BENCH FAIL

  A flop that ``hresetn`` clears asynchronously (``fabric_running``, on
  hclk, outside the chains like the reset synchronizers) now gates the
  first ERROR cycle, and the same run passes, as does the whole 12-run
  bench (commit 55274ef). A plain gate from the pin could not be timed,
  since the two AHB-Lite budgets of 1.35 ns add up to more than the 2.5-ns
  period, and sign-off allows no ``set_max_delay`` longer than 0.943 ns.
  The flop's release is timed as recovery and removal against hclk within
  the input budget. The clear arc itself is not timed: ``hresetn`` falls
  asynchronously to hclk, and OpenSTA's preset and clear arcs are left
  disabled.
- The drop analysis fed every 50-um site with a VDD and a VSS bump 3.2 um
  apart. It now feeds a 50-um array of 8 by 2 sites centred on the block,
  VDD and VSS alternating, each bump a 20-um pad joined to its net's M9
  straps (commit b59d9a6). A trial with OpenROAD's own analyzer on a quick
  placement of this floorplan (default activity, slow corner, not the
  sign-off analysis) read an average drop of 5.5 mV on VDD and 8.7 mV on
  VSS with the new feeds against 15.7 and 10.2 mV with the old ones, so the
  grid was kept.
- The ECO stage's make rule now lists ``constraints/shift.sdc`` (commit
  5e2ea53).
- Two crossing reasons were corrected, in both sign-off configurations and
  in the SDC that the constraint views copy.

Synthesis on this machine's Yosys gives 83,433 cells, against 84,939 in the
earlier builds, and the floorplan script, which derived the die from the
synthesized area, made it 413.640 x 103.410 um. That run was stopped in
placement. The outline is now held at the RTL-freeze die of 415.800 x
103.950 um (commit aa3630f), and b16 was started again from synthesis with
the stage inputs of that commit, which are those of every later commit in
this record.

Stages
------

=========  ========  =====================================================================
stage      time (s)  figures (ps; slow corner for setup, fast for hold)
=========  ========  =====================================================================
synth      133       83,433 cells
floorplan  15 + 75   die 415.800 x 103.950 um, 51.4% of the core in cells and macros
place      809       clk WNS +30.1 with placement estimates, -7.8 (18 endpoints) at global
                     route; 51.7% utilization, no overflow
CTS        548       setup +0.3, hold +10.0 after repair; clk mean 357.3 and spread 80.2
                     at SS on placement estimates, 338.4 and 86.0 at the balance step's
                     global route
route      2,283     global route after repair setup -26.6, hold +8.9; 0 router markers
final      169       setup +2.7, hold -9.1 (extracted)
ECO        1,617     port buffers at scan_in[0], [1] and [5]; one shift delay cell; setup
                     +2.8, hold +1.5; 0 router markers, no retry
leakage    619       15,896 Vt swaps kept; setup +3.8, hold +4.8; RVT 92.0%,
                     SLVT 2.9%
=========  ========  =====================================================================

``make leakage`` took 1 h 48 min with at most 19.1 GB, against 4 h 46 min for
build b15 on a slower machine. The ECO stage's router left no marker, so the
retries of b15 did not come up.

Sign-off
--------

Both configurations then ran whole, ``make signoff SIGNOFF_ARGS=--record``
and ``make signoff-leakage SIGNOFF_ARGS=--record`` side by side at commit
3a6fefd (views committed), which also wrote ``runs/signoff.csv``::

   SIGNOFF OPEN fragaria_mmvd (not signed off): 29 passed; open: size; not applicable: frozen, antenna, levels, record
   SIGNOFF OPEN fragaria_mmvd_leakage (not signed off): 29 passed; open: size; not applicable: antenna, levels, faults, record

The only failing check is ``size``, which stands in ``signoff/pending``::

   fail cells: 78008 cells (at most 75000), buffers and ties aside; 50000 planned

``drc``, ``lvs``, ``ir``, ``slack``, ``electrical`` (``port_buffers``
included), ``crossings``, ``clocks``, ``goals`` and ``faults`` (6 of 6)
passed, and ``frozen`` held the recovered block to the closed one at 0
changes in every item. The main run's figures equal those of an earlier
partial run on the same ECO stage.

==================================  ==========================  ==========================  =================
figure                              closed block (ECO)          leakage recovery            b15 closed (fbd527c)
==================================  ==========================  ==========================  =================
setup at SS                         +2.8 ps                     +3.8 ps                     +0.1 ps
hold at FF, worse mode              +0.9 ps                     +4.7 ps                     +5.4 ps
static drop, VDD and VSS            1.18%, 1.32%                1.17%, 1.29%                2.20% (VDD)
clk mean arrival at SS              297.4 ps                    297.3 ps                    293.9 ps
clk spread at SS                    76.0 ps                     75.9 ps                     69.2 ps
clock power, workload at TT         9.09 mW                     9.03 mW                     9.07 mW
power, workload at TT               73.24 mW                    72.30 mW                    73.43 mW
leakage at TT                       1.0290 mW                   0.9592 mW                   1.0276 mW
synthesized cells (size check)      78,008 of 83,433            same                        84,939 in all
==================================  ==========================  ==========================  =================

The drop is lower than b15's 2.20% although each rail has eight bumps in
place of eighteen, because each bump now feeds its net's straps over a
20-um pad rather than at one point, where the current crowded into M9.
The hold slack at FF fell from b15's +5.4 to +0.9 ps. Before the ECO
stage the worst hold was -9.1 ps at FF, and the three port buffers took it
away. The stage's hold repair then reported no endpoint under its 5-ps
margin (``RSZ-0033``) before the edited nets were routed, and after routing
its own extraction read +1.5 ps, which sign-off reads as +0.9 ps. The
figure meets the bar of at least 0. Which endpoint holds it was not
looked into.

Every own check of the main run passed, so ``make signoff`` exited 0 with
the verdict above::

   SCAN PASS                       (16 chains, 12,086 scan flops, 5 other flops)
   RESET PASS                      (RTL with its negative case, then the netlist)
   BOUND 48 bases, longest 7 cycles, limit 9
   check: vt 84300 cells, LVT 15.3%, RVT 76.4%, SLVT 8.3%
   report: port registers clk slow: insertion 263.9 to 318.5 ps, spread 54.5 ps, worst offset 33.5 ps
   views check: 9 of 9 parts passed, model minus block -0.20 to +0.27 ps
   views-check-faults: the delivered views pass, six broken copies fail as they must

The main run took 1 h 17 min (10.3 GB at most) and the leakage run 29 min
(13.4 GB), side by side. The ``--release`` runs and a release run from an
empty build folder were not made, since ``size`` is open.
