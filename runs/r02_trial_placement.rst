.. ----------------------------------------------------------------
.. r02_trial_placement.rst: trial placement on the first floorplan
.. ----------------------------------------------------------------

=====================================
R02 Trial placement
=====================================

The synthesized netlist at LANES = 2 was placed on the first floorplan (die 1,650 x 1,100 um,
core 1,620 x 1,081 um) through floorplan, scan swap, power grid, timing-driven global placement,
spare groups, scan stitching and placement with repair (working tree of commit 6bcca49). The
stages took about 22 s in all on 8 threads.

The density by region after placement is given in the following table. Rows are the row area
of each region of the specification's floorplan (section 13.2).

========= ============= ============ =========
Region    Cells (um2)   Rows (um2)   Density
========= ============= ============ =========
A1        34,581        65,386       52.9%
A2        36,747        63,131       58.2%
A3        58,476        121,753      48.0%
corridor  114,657       222,808      51.5%
B1        174,973       335,083      52.2%
B2        15,822        44,480       35.6%
B3        14,873        38,549       38.6%
B4        32,592        86,490       37.7%
========= ============= ============ =========

A first global placement held B2 and B3 at 60%, and the trial route then overflowed by 3,568
tracks, mostly horizontally in those two narrow channels, whose only exits are their ends. The
placement now holds B2 and B3 at 45% density, which brought the trial route to 659 overflowed
tracks, the tightest at the east core edge (108%). Every channel stays at or under about 60%.

Placed timing at the slow corner, with ideal clocks, 5% derate and 215 ps uncertainty, had a WNS
of +0.731 ns and no negative slack, against the required -0.36 ns. The worst paths were in the
lanes (coefficient register to the first products, +0.73 ns) and the candidate read into the
resolver (+0.78 ns). The resolver loop into the ownership memory's write port had +2.47 ns.
There were 27,932 placed cells with 273 spare groups (2,457 cells, 7.9% of cell area, every row
point within 47.6 um of a group), eight chains (seven of 590 clk registers, one of 146 ring_clk
registers), and a utilization of 45.3% by the specification's definition (section 16.1). The
outline is therefore larger than the 56% target needs, which run R05 corrects.
