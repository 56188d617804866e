.. ----------------------------------------------------------------
.. r01_first_synthesis.rst: first synthesis and the lane count
.. ----------------------------------------------------------------

======================================
R01 First synthesis and the lane count
======================================

The whole RTL was synthesized at LANES = 1, 2 and 3 with the slow-corner libraries, the
technology LEF and the functional constraints (working tree before commit 02364ed, the window,
writers and top being at their first version). The counts below exclude the memories. Slack is
the synthesis tool's own figure with ideal clocks and wires estimated from fan-out, before any
repair, so it is an estimate.

The counts per lane count are given in the following table.

====== ======= ======== ========= =====================
LANES  Cells   Memories Registers Ideal slack (ns)
====== ======= ======== ========= =====================
1      16,345  10       3,606     -0.757
2      20,920  11       4,003     -0.852
3      25,673  12       4,400     -0.795
====== ======= ======== ========= =====================

At LANES = 2 the units came to 3,875 and 3,842 cells for the lanes, 4,239 for the window, 4,124
for the resolver, 894 for the sort, 833 for the registers, 530 for the ring interface, 734 and
698 for the fibre and upstream writers, and about 700 in the top. The lanes, window and sort
came in under the planned figures and the resolver about 10% over, mostly in the fibre state.

The placed and routed count at LANES = 2 is 30,033 cells (run R03), 3% under the planned
31,000. LANES = 3 adds about 4,750 synthesized cells and a twelfth memory, which would put the
placed count near 35,000, so LANES = 2 is the value nearest the plan, and it keeps the 11
memories and the floorplan. The measured event interval at LANES = 2 is 1,084 cycles against
2,800.

The worst ideal-clock paths ran through the lanes' quadratic form (29 cell levels from the
residual register to the sum). Placement with repair met them (run R02), so no RTL change was
made for them.
