.. ----------------------------------------------------------------
.. r19_1lane_outline.rst: run R19, the derivative's synthesis and outline
.. ----------------------------------------------------------------

==============================================
R19 One-lane derivative: synthesis and outline
==============================================

1 Synthesis
===========

The derivative's sources are rev D's with the top's default LANES set to 1
(``onelane/sma_1lane.patch``), and synthesis is given LANES = 1 (``make l1-synth``). The
netlist has 16,296 cells, 295,954 um2 and 3,638 registers, against rev C's 20,841 cells and
355,257 um2 at two lanes. The units are given in the following table (cells, um2).

=============== ====== =======
Unit            Cells  Area
=============== ====== =======
lane            4,222  54,390
resolver        4,307  86,518
window          3,810  84,645
sort              635  14,689
registers         648  13,617
ring interface    524   9,895
fibre writer      731  13,483
upstream writer   702  12,841
=============== ====== =======

The bench of the sign-off command on the one-lane RTL passed 16 of 16 runs with an event
interval of 2,078 cycles, against 2,800 allowed and the plan's estimate of about 2,108.

2 Cross-sections
================

``onelane/cross_sections.py netlist`` counts the nets that must pass each memory band from the
synthesized netlist, with the units in the channels that the plan first gave them (window core
in A1, sort in B1, resolver in B3, the banks' read registers in their channels). The sums are
given below, each with the clock, reset and scan trunks added.

::

    section                nets  with trunks
    C0-C3 band at C0        296          301
    C0-C3 band at C1/C2     436          441
    C0-C3 band at C3        343          348
    F1-U0 band              153          158
    registers to lane and K0: regs | K0 56, regs | lane 62, total 118

At C1 and C2 the largest groups are bank 0's read registers to the resolver (130), the window's
core to its upstream side (108) and the sort to the far bank (71). The corridor and strip leave
78.72 um beside the columns, 328 tracks on Metal2 and Metal4 and 196 after the router's layer
adjustments, so no band can be crossed there alone. The floorplan therefore puts a channel of
the other column beside each memory band wherever the heights allow (run R20).

3 Outline
=========

Rev C's routed cell area was 1.50 times its synthesized area, which puts the derivative at
about 443,000 um2 routed. At 56% that needs about 790,000 um2 of core less the memories
(632,112 um2), a core of about 1,420,000 um2, which is the ceiling. The die is therefore the
largest 3:2 rectangle under 1,480,100 um2, 1,489.98 x 993.32 um (1,480,027 um2, 90.0% of rev
A's), with rev A's west, south and east margins and a core of 1,459.68 x 971.46 um (3,041 sites,
257 rows). The routed layout of run R21 holds 461,545 um2 of cells, 58.7% of the core less the
memories. Its placed layout held about 400,000 um2 (51%), because the tree, hold repair and the
repairs on global routes add about 13%.

4 Not done
==========

The unit homes of the netlist count are the plan's first ones and not the final placement's,
whose counts are in run R21.
