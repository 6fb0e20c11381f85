ECO stage trial on the first pass's routed block
================================================

``flow/eco.tcl`` (``make eco``) is the flow's repair on the routed, filled
database. It was tried once, on 4 threads, on a copy of the first pass's
final database and its extraction (``backend_first.rst``); it has not yet
run on the block of record, and no sign-off run has read its result.

What it does: every register clock pin that the tree builder left on a trunk
net moves to the nearest leaf net of its own branch (SRAM clock nets are no
candidates); then repair_design with a 10% slew margin, setup repair and hold
repair with a 5 ps margin, on the extraction for unchanged nets; legalization
with every other cell locked; the nets whose pins changed lose their wires
and are routed again (incremental global route, then detailed route);
fill, GDS, netlist and extraction as in the final stage. ``flow/report_typical.tcl``
then reports TT in a session of its own, since the flow defines only the
slow and fast corners.

Its summary (flow's extraction, functional mode, ps)::

   before the ECO
   slow  setup WNS     2.7 TNS       0.0  hold WNS    25.9 TNS       0.0
   fast  setup WNS   217.2 TNS       0.0  hold WNS     0.3 TNS       0.0
   slow: 8 electrical misses
   slowest clock pin base_index$_SDFF_PN0_/CLK, 132.5 ps
   clock pins moved off the trunk: 3
   cells added, resized or moved: 23, nets routed again: 51
   detailed route markers: 0
   after the ECO
   slow  setup WNS     2.7 TNS       0.0  hold WNS    27.3 TNS       0.0
   fast  setup WNS   223.2 TNS       0.0  hold WNS     8.3 TNS       0.0
   slow: 0 electrical misses
   slowest clock pin u_cost_unit.rate_cost[16]$_DFFE_PP_/CLK, 46.3 ps

repair_design added 18 buffers on 11 nets and upsized three flops (SDFHx1
LVT to SDFHx2 RVT); hold repair added 2 buffers. At TT no slew is over the
limit and the slowest register clock pin is 41.1 ps (limit 60). The three
moved pins (base_index, u_cost_unit.coarse_index[3] and a coarse-array
original register) now arrive 37 to 50 ps later at SS, nearer the mean.

The run took 2,269 s and 18.6 GB at most, 1,909 s of it in detailed routing,
which redid pin access over the whole block. A first version gave the moved
clock nets placement estimates, which misjudged one trunk by about 6 ps and
left hold at FF at +0.8 ps; keeping their extraction gave the figures
above. Before that, repair straight after the moves stopped on
``[ERROR EST-0104] inconsistent parasitics state``; the pins now move first,
then the estimates are made and the extraction is read again.

Weaknesses: two moved pins hang 32 and 48 um from their new leaf buffers; a
scan-enable pin stays at 309 ps of slew at SS, inside the limit but inside
the 10% margin too; the arrival at a moved pin was off by up to 13 ps
during repair, more than the hold margin; and clock_tree_nets is a copy of
the procedure in cts.tcl.
