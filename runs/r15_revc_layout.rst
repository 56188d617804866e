.. ----------------------------------------------------------------
.. r15_revc_layout.rst: run R15, rev C's layout targets and sign-off
.. ----------------------------------------------------------------

==========================================
R15 Rev C: layout targets and sign-off
==========================================

1 Cause
=======

Rev C's first layout (run R14) overflowed by 15 tracks in global routing (7 at A1's mouth, 6 in
the corridor), had one clk tree net across a memory (the clk port's net over the ownership
table), a register arrival spread of 0.214 ns on the flow's maximum-RC SPEF, and 18 leaves
that clocked spare flops alone. Rev C has 55 clock gates against the grade's 24, and a root of
gates in a channel drove up to 15 of them, whose trees differ in depth, so balancing by branch
left the gates of one root apart.

2 Trials
========

Every trial was a whole layout of the same netlist (20,841 cells) in a folder of its own,
judged at global route and with the project's skew and crossing checks on the final DEF. The
trials that decided something are given in the following table. Overflow is in tracks, spread
is the skew check's on the flow's maximum-RC SPEF, and crossings are tree nets of clk across a
memory.

===== ============================================================== ======== ====== ======= =========
Trial Change                                                         Overflow Spread WNS     Crossings
===== ============================================================== ======== ====== ======= =========
t0    first layout (run R14)                                         15       0.214  +0.391  1
t1    spare flops detached before the trees, re-attached after       21       --     +0.425  0
t2    only leaves of spare flops re-homed                            37       --     +0.667  0
t3    gates below each root of gates balanced                        25       0.288  +0.559  1
t4    roots 15 um inside the spine                                   13       0.288  +0.512  0
t7    A1's east end held at 60%, corridor beside A1 at 40%           5 to 19  --     --      0
t8    A1 held at 55 or 65%, narrows at 40%                           1 to 33  --     --      0 or 1
t11   branch and gate offsets measured on a layout                   20       0.200  +0.360  0
t13   leaves of spare flops alone take a register instead            4        0.183  +0.515  0
t17   tree cells held once legalized, junction at 18%                2        0.218  +0.628  0
t19   east end of B3 by the match pins held at 20%                   0        0.223  +0.759  0
t23   ring_clk's tree on default rules, offsets of two layouts       3        0.138  +0.802  0
c2    hold box of the match pins from x = 1,500 um                   2        0.173  +0.755  0
d1-d7 small changes of the junction, narrows and pins holds          3 to 23  --     --      0 to 5
d8    hold box of the match pins up to y = 200 um (final)            0        0.162  +0.791  0
===== ============================================================== ======== ====== ======= =========

WNS is the flow's setup slack at the slow corner. Over the last 20 trials with the same
structure the overflow moved between 0 and 23 tracks for changes of 1 to 5 points of a hold or
a few um of a box, as the grade's did between 0 and 2. A1's holds sent the overflow into the
corridor each time. The residue of the layout before d8 was 2 tracks of vertical Metal2 at the
corridor's west edge beside the lower corners of U0 and F0, where a memory's corner cuts a gcell
to 15 or 16 tracks, and holds at both corners moved it elsewhere and brought back a crossing.

3 Fix
=====

The settings of d8 are rev C's (``flow/sma_revc.tcl``, specification section 20.9). Every new
path of the flow's scripts is behind a setting that only rev C sets, and rev A, rev B and the
grade laid out again with the new scripts gave the DEFs of release 1.1 (33bb60d8..., f63d3a71...,
7c9d37a5...). Every stage now checks the database that it wrote for nets named as instances,
and a placed layout with one net renamed to its cell's name fails it
(``make check-net-names-bad``). The spare-leaf check fails on the grade's layout, whose 15
spare flops sit on leaves of their own (``make check-spare-leaves-bad``).

4 Results
=========

Rev C's final layout (DEF sha256 f8d45d6f9757ee64...) was signed off with SIGNOFF PASS, and its
figures were recorded in runs/signoff.csv:

.. code-block:: text

   PASS  power        4 of 4 items passed, 133 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=28.11 period_ns=7.142 setup_slack_ns=0.83816 hold_slack_ns=0.073472 ...
   SIGNOFF PASS sma_revc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures before and after are given in the following table.

=============================================== ================ ================
Figure                                          First layout     Final layout
=============================================== ================ ================
sign-off setup, slow corner                     +0.549 ns        +0.838 ns
sign-off hold, fast and slow corners            +0.085 ns        +0.073, +0.250 ns
shift setup, slow corner                        not recorded     +1.678 ns
loop slack (reserve 1.15 ns)                    not checked      1.507 ns
global-route overflow                           15 tracks        0 tracks
clk tree nets across a memory                   1                0 of 1,060
spread at the slow corner, maximum-RC SPEF      0.214 ns         0.162 ns
spread at the fast corner                       --               0.069 ns
clk tree cells and levels                       1,051, 8 to 16   1,059, 7 to 14
spares, share and reach                         7.5%, 45.3 um    6.65%, 46.2 um
spare flops on leaves with no design register   18 leaves        0
cells, area                                     29,777, 531,821  29,435, 531,735
utilization                                     59.0%            59.0%
A1, A2, A3, B1 routed density                   78.3, 74.3,      79.5, 75.6,
                                                75.7, 73.4%      75.9, 73.5%
power on the workload run                       27.840 mW        28.110 mW
static drop                                     0.12%            0.24%
=============================================== ================ ================

The power over the windows of run R13 on the final layout (``make power-windows-revc``) was
16.009 mW with the core idle, 41.308 mW over back-to-back worst-case events and 34.913 mW over
the whole run at the fast corner, an estimate with the typical run's activity. At one event
every 20 us the mean is 25.80 mW (``make power-average REV=revc``).

The setup slack at the enables of the 55 clock gates, on the final layout with sign-off's
slow-corner parasitics, was +1.617 ns at worst, at u_resolver.u_fibres.g_group[3]'s gate from
the core reset's synchronizer, and +2.375 ns for the next, a slot gate of the window
(``make revc-gate-slack``).

Rev C's own checks passed (``make revc-checks``): floorplan, utilization, four-state reset, scan
chains and shift, skew, spares, loop reserve, the captures of the sticky register and of four
registers behind rev C's gates, clock crossings, spare leaves, net names, the unit benches of the
lane and the sort, the bench on the broken copies, and the proof of the routed netlist against
the patched RTL (EQUIVALENT).

5 Not met or not checked
========================

A1 to A3 and B1 stay above the density aim (``signoff/pending``).

The sign-off command's mutant check left one of 30 mutants alive: group 15's holder term of the
fibre state's gate stuck at 0, which no run of the bench reached, because no fibre of 120 to 127
was displaced by a proposer of another group. Rev C's case generator now adds three phases to the
resolver run (group_holders_lower, group_holders_higher and group_holders_counters), in which a
holder of each of the 16 groups is displaced by a proposer of another group, in round 1 and in
round 2, and the generator replays the rounds to check each displacement. Only resolver.txt
changed (SHA-256 96f89de3... to b6f6f8fa...), the workload case stayed f56f9d72..., and the RTL
and the layout are unchanged. The mutant check alone then caught 30 of 30 mutants and 20 of 20
control mutants, the same draw, with mutant 27 caught by the resolver run:

.. code-block:: text

   all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

A copy in which group 15 alone loses the holder's term fails the resolver run in the new phase
(``make revc-bench-broken``, copy holder15).
