.. ----------------------------------------------------------------
.. r20_1lane_floorplan.rst: run R20, the derivative's floorplan trials
.. ----------------------------------------------------------------

==========================================
R20 One-lane derivative: floorplan trials
==========================================

1 Cause
=======

The columns leave 78.72 um beside them, and the nets of run R19 need several times the tracks
there at any height where both columns hold a memory. Each floorplan was judged by a global
route of the clocked layout with the route stage's layer adjustments (``make l1-global-route``,
with trial settings in ``L1_TRIAL``), by the overflow's place in its congestion report, by the
density of each region and by the clock tree's nets across memories.

2 Attempts
==========

The attempts are given in the following table. Overflow is in tracks, summed over the gcell
edges, and a start that stopped means the route stage's global route ended with more nets than
tracks across the edge of an area.

=== ============================================================ ===================== =======================================================
No. Floorplan and placement                                      Overflow              Outcome
=== ============================================================ ===================== =======================================================
1   plan's first floorplan: F1 and U0 beside C0 to C2, strip      8,210                 6,296 vertical, in the corridor and strip beside C0 to C2
    24.96 um, timing-driven placement
2   full staggering: F1 and U0 beside B1 (333 um of rows), B3     2,860 to 8,698        route stopped at BK1: 299 nets against 291 tracks;
    40 um, banks' channels 45 um                                                        fibre state placed in B1, output register in BK1
3   C1 to C3 beside A2, U0 54 um beside C0, strip 40.32 um,       2,734                 routes with 0 violations; 2 of 4 starts of a close
    timing-driven placement                                                             variant stopped in global routing
4   3 with fences for the banks' channels and the output          every start stopped   banks' channel edges, and A3 under U1: 264 nets against
    register                                                                            193 tracks
5   3 with A2 held at 56% to 66% in global placement              3,100 to 6,000        A2 falls to about 50%, B1, B3 and the banks' channels
                                                                                        rise to 75% to 99%; with A2 at 60% or 64% the full
                                                                                        route stopped in global routing
6   3 without timing-driven placement (final)                     871 to 1,411, or      0 violations in every start that reached detailed
                                                                  stopped (start 4)     routing
=== ============================================================ ===================== =======================================================

Timing-driven placement moved the sort into the corridor's foot, the output register into BK1
and the resolver's fibre state into B1, because its repair weights pulled them across the
banks. Placement by wire length keeps the units along the data flow, and setup slack stays
positive. Attempt 5 was the way to bring A2 under the density aim, and it cost the routes.

3 Clock tree and spares
=======================

The narrow spine filled with logic and legalization moved eight tree cells beside a memory, so
a lane along it (x 608 to 624 um) is kept free in global placement. The resolver's fibre state
in A3 and long stretches of B1 hold only registers behind clock gates. Spare flops there stayed
on leaves of their own (20 in A3) or took a register up to 500 um away, whose leaf broke the
clock slew limit in sign-off (363.5 ps against 150 ps at the typical corner). Only groups within
100 um of a register on the free-running clock get a flop (93 of 261 groups have none). A spare
flop beside the ring's release synchronizer took its ring_clk and the core reset, which
sign-off's crossing check rejected, so no synchronizer register lends its clock and reset.

4 Starts of the final settings
==============================

Over the four placement starts of the final settings the global route overflowed by 1,411,
1,327, 871 tracks, and the fourth start stopped in global routing. The flow's default start
(1,327 tracks) is the one whose tree has no net across a memory. The trial with 871 tracks
had one.

5 Open
======

The overflow before detailed routing is not 0 after these attempts, and A2 stays above the
density aim (run R21). Both are listed in ``signoff/pending``.
