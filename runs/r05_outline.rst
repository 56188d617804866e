.. ----------------------------------------------------------------
.. r05_outline.rst: outline fitted to 56% utilization
.. ----------------------------------------------------------------

=====================================
R05 Outline at 56% utilization
=====================================

The routed layouts of runs R03 and R04 used 45% to 48% of the core less the memories. The core
was therefore sized again from the routed standard-cell area at 56%, as a 3:2 die with the same
core margins (commit d018233). A first outline, sized from the 515,596 um2 of the port-buffered
layout before the repair margin, routed at
506,804 um2 and 54.8%, because the smaller channels take fewer spare groups and less repair.
It was sized once more from that area.

The outline before and after is given in the following table.

====================== ========================== ==========================
Figure                 Before (R04)               After (R05)
====================== ========================== ==========================
die (um)               1,650.00 x 1,100.00        1,570.62 x 1,047.08
die area (um2)         1,815,000                  1,644,565
core (um)              1,620.00 x 1,081.08        1,540.32 x 1,028.16
core less memories     1,068,749 um2              901,094 um2
standard-cell area     512,374 um2                503,113 um2
utilization            47.9%                      55.8%
spare groups           273                        226
global route overflow  391 tracks                 1,344 tracks
router violations      0                          0
setup WNS, slow (flow) +0.680 ns                  +0.784 ns
hold WNS, fast (flow)  +0.070 ns                  +0.068 ns
====================== ========================== ==========================

The first try at the new outline overflowed by about 800 tracks in the gap of about 53 um
between the ownership table and C3, which every net between band B4 and the rest of the block
must cross. The resolver's compare and candidate logic had spread into B4, so 297 nets crossed
the gap. A soft blockage over the gap and a 35% density limit on B4 during global placement
kept that logic in A3 and brought the crossings to about 130. The wiring out of B3 westward
then overflowed at the channel's west end, and B3 took two rows from B4. A trial without the 45%
limits on B2 and B3 put them at 72% and 67% and overflowed by 5,662 tracks at placement, against
1,013 with them, so those limits stay.

The routed density by region is given in the following table.

========= ======== ========
Region    Placed   Routed
========= ======== ========
A1        65.9%    73.1%
A2        65.7%    70.8%
A3        64.7%    67.5%
corridor  62.2%    65.2%
B1        62.9%    65.2%
B2        39.4%    44.9%
B3        34.6%    37.6%
B4        22.8%    23.9%
========= ======== ========

The congestion map below is drawn from a global route of the layout after the clock tree of
run R06, which has this outline and differs from R05 only in the spare flops' reset nets
(``make congestion-picture``). The memories show as full because they block Metal1 to Metal4.
The most congested channel areas are the corridor's foot beside the ownership table and the
west ends of B2 and B3, where the candidate wiring turns west.

.. image:: sma_congestion.png
   :alt: global-route congestion map
   :width: 480

A1 and A2 route at 71% to 73%, above the 60% that the channels were sized for, because the west
tower's rows are fixed by the memory heights and the clock tree and hold cells add 5 to 7 points
after placement. They routed without violations, but they leave little room for ECO cells.
About 25 nets still route in the east die margin outside the core, against 49 before. The
global route's overflow lies on tracks that the layer adjustments hold back, and detailed
routing fills it with no violation. The same flow, rerun from a clean build folder, gave the
same figures.
