Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row gives the
failing case, its severity, the fix in the design (or the reason for none)
and the bench run or flow run that covers it. Rows 13 to 15 come from a
second reading of the plan, and rows 16 to 20 from a reading of the plan
for the designed compute-clock tree of release 1.2. Bench runs are named by their plusargs in the
design's JSON file, and the layout figures by their run in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The bi-average of coarse offset (0, +16) needs L0 decimated row 20+i
       and the mirrored L1 row 4+i in the same cycle. A single 24-row stream
       brings them 16 cycles apart, and no read order serves all five vertical
       offsets in 24 cycles.
     - medium
     - Five coarse sweeps of eight row pairs, one per vertical offset, L0 at
       +dy and L1 at -dy, each macro with its own read address; 40 cycles.
       The 8x8 decimated original is held in the coarse array.
     - ``corners`` (the coarse_dy case has every coarse winner, so every
       vertical offset), ``workload``
   * - 2
     - The budget went from the last fine pass straight to the first
       bilateral read, although the bilateral phase starts from the fine
       winner (lane drain, cost, compare, address).
     - low
     - Budget row of 17 cycles added and the cost unit placed in the center
       beside the fine source. The measured base is 755 cycles at six lanes.
     - ``workload`` (``FIGURE base_cycles``, goal 900)
   * - 3
     - Two 16.72 um window macros and a 15 um channel need 48.44 um, more than
       the 48 um pair zone, so the zones overran the core.
     - low
     - Pair zones of 49 um and lane zones of 53 um, scaled with the core; the
       floorplan script checks zone widths and channel taps.
     - floorplan check in CI (keep-outs, orientation, channel rows with taps)
   * - 4
     - ``hresetn`` through a reset synchronizer holds the AHB-Lite slave in
       reset two hclk edges past release, so a write in the first cycle after
       release gets OKAY and is lost.
     - high
     - ``hresetn`` is released on hclk edges and resets the fabric registers
       directly and synchronously, with an AHB-Lite input budget.
     - ``reset_fabric +seed=4`` (write and read-back in the first hclk cycle
       after release), ``ahb``
   * - 5
     - A fabric reset alone resets only the hclk half of the configuration
       handshake, so the compute side either sees a false request or loads
       reset values for units in flight.
     - medium
     - Four-phase handshake: the request falls with the fabric reset and the
       compute side drops its acknowledge, so no false request is taken. The
       bank data registers are not reset and stay stable. The compute side
       keeps its shadows.
     - ``reset_fabric +seed=4`` (results stay bit-exact, a commit after
       release works), ``reset_both +seed=5`` (fabric reset in each cycle of
       a commit)
   * - 6
     - Lambda and the table written word by word while units of the previous
       picture are queued give a torn table at a unit boundary, and queued
       units are costed with the next picture's values.
     - medium
     - Two banks; software writes and commits the idle bank; each descriptor
       names its bank.
     - ``workload`` (banks alternate by picture, the idle bank is rewritten
       while the other is in use), ``commit``
   * - 7
     - ``rst_n`` falls just before a clk edge with ``window_ready`` high: the
       sender retires a beat at the edge that resets the writer. The same
       holds for ``result_valid``.
     - high
     - Every valid and ready output of the compute links is ANDed with the
       asynchronously asserted reset synchronizer output.
     - ``reset_links +seed=6`` (``rst_n`` in five phases of a transfer on
       each link), transfers counted in reset in every run
   * - 8
     - Registers behind a clock gate that is closed in reset never see their
       synchronous reset, so ``result_valid`` can leave reset unknown.
     - medium
     - Every clock-gate enable is ORed with the domain's reset; the minimum
       reset length covers the enable and the gate latch.
     - ``reset_both +seed=5`` (resets at the minimum length from random
       traffic); ``make reset-sim`` (four-state, RTL and netlist); sign-off
       ``gatesim`` from random starts, passed on the first routed block
       (runs/backend_first.rst)
   * - 9
     - With the lanes split around the window pairs, about 1,225 nets crossed
       the L0 pair on M6 against about 1,200 usable tracks.
     - medium
     - Lanes between the window pairs, so the row broadcast crosses no macro;
       decimated rows cross 32 bits a cycle.
     - congestion of the placed runs in the runs table
   * - 10
     - M8 runs parallel to the M2 rails, so the rails reach the top mesh only
       through long via stacks, leaving little of the 3% drop budget.
     - medium
     - Grid of M1 and M2 rails, the kit's M5 and M6 straps, 0.544 um M7
       straps and an M8 and M9 mesh, with the kit's via cut pitches. The
       split by layer (``runs/ir_drop.rst``) put two thirds of the drop in
       the M9 straps, not in the via stacks, so M8 and M9 now carry 2 um
       straps at 10.8 and 12.5 um.
     - sign-off ``ir`` with feed points at a 50 um pitch on M9: 4.17% on
       VDD and 3.63% on VSS on the second pass, 2.38% and 1.70% on the third
       pass (``runs/backend_third.rst``)
   * - 11
     - With ``scan_en`` held at 1, OpenSTA passes no edge through the clock
       gates, so the flow never repairs hold on shift paths.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free.
     - sign-off ``slack`` in ``shift`` at the fast corner: setup and hold
       met on the first and second routed blocks; on the third pass the
       hold cells on scan-in pins fell from 8,115 to 1,467
       (``runs/hold_cells.rst``)
   * - 12
     - A compute reset alone in mid-burst: a sender that was not reset would
       continue at beat 101 and misalign every later base.
     - low
     - Every partner on the compute links is reset by ``rst_n`` with the
       engine, as the interface's integration notes require.
     - ``reset_compute +seed=3`` (senders restart at a unit boundary, later
       units checked)
   * - 13
     - Sign-off shift mode holds ``scan_en`` at 1, so no edge passes the
       clock gates and the SI hold of most scan flops is never checked, while
       ``scan_en`` = 0 in the functional mode disables the same paths.
     - high
     - The shift mode holds only ``test_mode`` at 1 and leaves ``scan_en``
       free, so every gated scan flop is clocked and its SI pin timed.
     - ``make scan-check`` (``scripts/check_scan_clocks.tcl``), in CI on the
       placed database: all 12,048 scan flops clocked and every SI pin timed
       at commit d3c2ee8. With ``scan_en`` also held at 1 it reported 11,607
       clock or SI pins without a check on an earlier placed database.
       Sign-off ``slack`` in ``shift`` is still to be run.
   * - 14
     - A compute reset alone between a commit and its copy clears the
       acknowledge, so the fabric side sees request equal to acknowledge and
       reports a commit that was never made.
     - high
     - The compute reset is synchronized into hclk, where it clears the
       request, the bank valid bits and the pending commit and sets the
       aborted bit; software commits both banks again after a compute reset.
     - ``reset_both +seed=5`` (compute reset in each cycle of a commit),
       ``reset_compute +seed=3``, ``ahb``
   * - 15
     - A commit of the bank that the last unit of the previous picture still
       uses changes its shadow in mid-search, so later fine passes are
       costed with the new lambda.
     - high
     - The copy waits until no accepted, unfinished unit names the bank, and a
       descriptor naming it that arrives while the copy waits is held until
       the copy is done.
     - ``commit`` (older units keep the old values, newer ones get the new)
   * - 16
     - Aims of the clock-tree redesign written as sign-off goals: a release
       that misses an aim would end in SIGNOFF OPEN, and the release bars
       allow nothing open.
     - medium
     - The sign-off goals carry only the bar for adopting a tree (lower
       insertion delay, clock power and total power than release 1.1, the
       spread not wider); the aims (335 ps, 10.40 mW) are judged in the
       clock-tree record and the README's target table.
     - both configurations' ``--release`` runs (README, Release 1.2)
   * - 17
     - Slack goals pinned to release 1.1's +4.6 ps (setup) and +5.4 ps
       (hold) sit on the ECO stage's 5-ps hold margin, and raising them adds
       hold cells.
     - medium
     - Sign-off requires slack of at least 0, as the specification does;
       the flow's margins stay those set from the measured loss between
       stage and sign-off, and hold slack and hold cells are judged
       together.
     - the hold-cell count (``scripts/hold_cells.tcl``) and the
       stage-to-sign-off table in the clock-tree record (The adopted tree)
   * - 18
     - The insertion delay measured by an own script on the flow's
       extraction, while sign-off reports clock figures of its own from its
       own extraction.
     - medium
     - The clock-tree record says which statistic, corner and extraction
       ``clock_latency_ns`` and the arrival figures are (the mean over every
       register clock pin at SS, midpoint of early and late), and the goal
       sits on ``clock_latency_ns``.
     - the comparison in the clock-tree record (The release 1.1 tree; The
       adopted tree)
   * - 19
     - The leakage configuration's goal fixed at release 1.1's closed-block
       leakage lets a recovery pass with more leakage than the new closed
       block has; tree nets not typed CLOCK would be swapped by the recovery
       and fail ``frozen``.
     - high
     - The goal is the new closed block's leakage from its whole sign-off
       run, and every net that ``flow/cts.tcl`` creates is typed CLOCK.
     - the leakage configuration's whole run with the new goal, ``frozen``
       at 0 changes
   * - 20
     - The clock-tree stage estimates every clock wire as M5 and has no
       workload activity, so trials judged there can be ranked wrongly, at
       about two hours a route.
     - medium
     - Trials are judged at global route with layer-aware estimates and
       with clock power at TT from each gate's workload activity
       (``scripts/clock_power_estimate.tcl``); the balance step measures
       inside the stage on its own global route.
     - the stage estimates against sign-off's figures for the adopted tree
       in the clock-tree record
