Hold-repair cells
=================

The routed block of the second pass (1253309) carried 12,728 hold-repair
cells among 98,841: 5,095 from the clock-tree stage (10-ps margin on
placement parasitics) and 7,534 from the route stage (20-ps margin on
global-route parasitics), all of them BUFx2, plus 916 dummy loads that the
tree builder hung on its leaf nets. The route stage took 38 to 48 minutes to
place its share, since every buffer ran the global router again.

By endpoint
-----------

``scripts/hold_cells.tcl`` follows each hold cell to the pins that it delays
and times each of those pins' worst hold path at FF on the final extraction,
with the test controls free as the flow sees them. The skew is the capture
clock's late arrival less the launch clock's early arrival, so it includes
the 5% derates on the unshared part of the two clock paths.

=====================  =========  ======  ============  ===========
endpoint class         endpoints  cells   mean skew ps  max skew ps
=====================  =========  ======  ============  ===========
scan-in (SI)           7,310      8,115   +36.7         +92.6
SRAM input pins        732        1,073   -19.8         +33.6
functional D pins      582        601     +78.5         +108.5
synchronizers          42         37      +19.3         +41.0
scan enable (SE)       1,590      3       n/a           n/a
gate inputs            2,074      2,899   n/a           n/a
=====================  =========  ======  ============  ===========

"Gate inputs" are cells placed ahead of a logic gate, whose endpoint lies
further on. Two thirds of the cells sit on scan-in nets, about one for each
of the 12,086 scan flops. A typical one (chain order ``dec_write_data[226]``
to ``dec_write_data[111]``) has its two flops on different leaf nets of the
window writer's clock gate, 48.9 ps apart at FF. The QN-to-SI path is 29.6
ps, against 8 ps of uncertainty, 5.7 ps of hold time and that skew less
24.5 ps of common-path credit, so it missed by about 8.5 ps. The 20-ps
margin then asked for 28.5 ps, which took three BUFx2 of 12 to 15 ps each.
6,378 of the scan-in cells lie in the 30 to 40 ps band of skew.

The causes, in order of weight: the margin of 20 ps at global route, where
the measured loss to sign-off was 13.4 ps at the worst endpoint (+15.3 ps
after repair, +1.9 ps at sign-off); the BUFx2, since the kit's delay cells
are barred by the *xp* pattern; chains that jumped across their band between
clock-gate branches, so that launch and capture often sat on different leaf
nets; and dummy loads that added delay to the light leaves.

Changes
-------

- Chains are ordered in 10-um windows of x within each half band, and the
  flops of one branch follow each other inside a window (``flow/scan.tcl``).
  On the third pass's placement the scan-in wire fell from 39.4 to 24.5 mm
  (mean 3.3 to 2.1 um, longest 183 to 105 um, 151 to 20 nets over 50 um),
  for 495 branch changes against 210.
- Hold repair alone may use HB1xp67 to HB4xp67 (34 ps against 13 ps for a
  BUFx2 at FF, in 1.4 times the area).
- Margins from the measured losses: 10 ps at the clock-tree stage (8.5 ps
  from placement to global route), 10 ps at global route (13.4 ps to
  sign-off, with the ECO stage repairing the rest), and 5 ps in the ECO
  stage on the extracted parasitics.
- No dummy loads. On the third pass's placement the tree without them had
  2.6 ps less spread at FF (69.6 against 72.2 ps) and needed 218 fewer hold
  cells (2,435 against 2,653), so the 903 loads balanced nothing that the
  registers needed.

Results
-------

The third pass (a9f51c0, 8 threads, ``make final`` in a clean clone) placed
2,435 hold cells at the clock-tree stage and 273 at global route, 2,701 of
them HB4xp67. The route stage took 1,963 s against about 5,400 s, and
detailed routing ended with 0 markers.

=====================  =========  ===========  ==========
endpoint class         second     third pass   change
=====================  =========  ===========  ==========
scan-in (SI)           8,115      1,467        -82%
SRAM input pins        1,073      179          -83%
functional D pins      601        63           -90%
synchronizers          37         8            -78%
scan enable (SE)       3          4
gate inputs            2,899      987          -66%
all hold cells         12,728     2,708        -79%
dummy loads            916        0
routed cells           98,841     87,849       -11%
=====================  =========  ===========  ==========

That is 0.22 hold cells for each scan flop, against 1.05. The flow's
extraction after routing read setup +11.6 ps at SS and hold -3.3 ps at FF
on one endpoint (second pass +9.6 and -2.2 ps), which the ECO stage repairs
on the extracted parasitics. The cells that remain sit mostly on hops
between leaf nets whose capture clock comes 30 to 50 ps after the launch
(1,167 of the 2,708 cells lie in those two bands). A chain order taken after
the tree, leaf by leaf, would remove most of the scan-in ones, and has not
been tried.
