Second full pass: synthesis that keeps every flip-flop
=======================================================

The same RTL (85a6a59) went through the whole flow again in the working
build folder on 7 threads, with the synthesis of commit 1253309, which keeps
every flip-flop until mapping so that the sign-off's rtl check can pair the
registers (``rtl_check.rst``). Every other script was that of the first
pass (c98a5ab and the port-register step of 39034f4). It ran beside the
first pass's sign-off run, so its stage times are longer.

Stage times (7 threads)::

   synthesis    115 s        placement   751 s
   clock tree   320 s        route      5415 s (repair 2867 s, detailed 2421 s)
   final        170 s        peak memory 17.7 GB, in detailed routing

Figures by stage (ps)::

   floorplan: cells 11507.3 um2, macros 10286.2 um2, core 41910.6 um2 at 52%
   floorplan: die 415.800 x 103.950 um, core 413.640 x 101.790 um, 377 rows
   placed     clk WNS +30.0 (placement parasitics), -14.0 (global route), 89,175 cells, 52.1%
   clock tree after repair   slow setup -0.0  hold +12.5   fast hold +7.5
   global route before repair slow setup -47.2 hold -23.3   fast hold -1.0
   global route after repair  slow setup -4.9  hold +13.4   fast hold +15.3 (7,534 hold buffers)
   detailed route: 0 markers, 546,773 um of wire, 919,162 vias

After fill, the kit's extraction rules gave in the functional mode (ps)::

   extracted parasitics, functional mode (ps)
   slow  setup WNS     9.6 TNS       0.0  hold WNS    19.2 TNS       0.0  clk     9.6  hclk   408.6
   fast  setup WNS   209.1 TNS       0.0  hold WNS    -2.2 TNS      -2.2  clk   209.1  hclk   754.3
   cells 98841 (SL 6.3%, R 78.9%, L 14.8%), utilization 55.3%, added: clkbuf 1171 clkload 916 hold 12728

Setup is 6.9 ps better than in the first pass, and hold at FF misses by
2.2 ps on one endpoint: scan_in[0] to u_sequencer.holding_tag[8], the first
register of chain 0, through the port's minimum input delay of 0. The
flow's report shows 17 pins over the 320-ps slew limit at SS (worst
result_data[1]/SI at 377.6 ps) and none at FF. The tree put 5,095 hold
buffers in at the clock-tree stage, against 1,921 in the first pass on the
same RTL, and the cell count rose by 2,767.

Whole sign-off run
------------------

``signoff run signoff/fragaria_mmvd.toml -j 8 --record`` on this block took
about 22 minutes. Its timing, from its own extraction, met setup (+9.6 ps at
SS) and hold (+1.9 ps, worst over both modes and all corners), so the flow's
-2.2 ps at FF does not stand in sign-off. Every check passed its own items
but ir and electrical, which are pending::

   ir        fail drop/VDD: 4.1661 % (at most 3), 29.2 mV at clkbuf_1_0__f_clk (191.754, 68.31)
             fail drop/VSS: 3.6277 % (at most 3), 25.4 mV at clkbuf_3_7_0_g_lane[4].u_cg_lane.gated_clk (274.536, 78.84)
   electrical fail slew/func/SS: 17 pins over; worst result_data[1]$_DFFE_PP_/SI 0.3776 ns (at most 0.32)

rtl passed (7 of 7; 22 of 37,747 compare points rest on 20,000 random
cycles), as did equiv, gatesim (20 runs), crossings, clocks (no clock pin
over 60 ps at TT in this tree), routing, DRC on 93 of 462 windows (no marker
outside the 18 rules that stock blocks break) and the connectivity trace.
That first run also failed crossings, on the shift-mode entry for rst_n,
which the case analysis in shift now leaves with nothing to match, and on
the stale pending rows of slack and clocks; the entry and the rows were
removed, and the whole run made again (1,290 s, 10.4 GB at most)::

   SIGNOFF OPEN fragaria_mmvd (not signed off): 26 passed; open: ir, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on this build (``make -k scan-sim reset-sim bound
bound-netlist vt-final port-regs``) passed: 16 chains shifted (792 or 793
flops on clk, 194 on hclk), RESET PASS on the RTL and the routed netlist,
7 cycles over 48 bases at the macro pins, SLVT 6.3% and RVT 78.9% of 98,841
cells, and the port registers on clk at 407.7 to 484.0 ps at SS (worst
offset 38.3 ps, u_config_sync.u_fabric_reset_sync.stage1[0]) and 239.7 to
302.2 ps at FF (38.4 ps).
