Sign-off rtl check on the first netlists
========================================

``signoff run --only equiv,rtl`` on the placed database of 85a6a59 (in a
probe configuration whose [files] name that database) gave::

   PASS  equiv        6 of 6 items passed, 59 s
   FAIL  rtl          4 of 6 items passed, 433 s
         fail registers: 4930 of 12065 registers' next states differ from the RTL: u_config_sync.u_result_sync.stage1, g_lane[0].u_lane.lag[0], ...
         fail macros: 4 of 1351 macro inputs differ from the RTL: u_orig.u_macro/addr_in[3], u_dec_l1.u_macro/addr_in[0], ...
         note: 71 registers of the RTL have no partner: g_lane[4].u_lane.step[3], ...
         note: 22 registers of the final netlist have no partner: g_lane[1].u_lane.step[0], ...

``signoff run --only gatesim`` on the same synthesized and placed netlists
passed all 20 items (283 s), so the netlist does what the RTL does; the
check could not pair the registers.

Diagnosis
---------

Synthesis merged 38 flip-flops that are equal at five lanes: lane_enable
bits 1 to 4, 13 pass_candidates bits, 17 lane config_in bits, three bits of
coarse_dec_read_address_l1, u_fine_source.row_tail, and
u_config_sync.result_gray[1] into result_count[1] (the Gray count's top bit
equals the binary count's). A variant that kept only mmvd_config_sync's
flip-flops apart (one flop more) passed rtl, so the merge at the result-count
synchronizer's input is the one that stops the pairing; the other 4,930
points follow from it (the lanes' gates take lane_enable, lane 0's upper
row bits read row_tail, the macro addresses read the merged address bits).
Flop names, such as the fine source's broadcast registers named after the
lanes' input port, were not the cause: those bits were proved.

Fix
---

flow/synth.tcl now sets keep on every flip-flop from proc to the end of
generic synthesis, so no register is merged and each keeps its RTL name, and
clears it before mapping. On the synthesized netlist of 85a6a59 (probe
database without placement)::

                   cells     area um2     flops    rtl
   before          84,445    20,628.39    12,052   FAIL, 369 s
   after           84,946    20,682.22    12,090   PASS 7 of 7, 242 s

22 of 37,747 compare points rest on the check's random cycles (lane
config_in, sel, swap and line_swap bits). equiv passed on both. The
crossing entry of the result count now names result_gray, whose top bit is
again a register of its own.

The 38 registers that were merged are equal at five lanes but not in
general (lane enables, candidate and configuration bits of lanes that run
together); they stay in the RTL, and their area (+0.26%) is counted in the
cell figures from this commit on.
