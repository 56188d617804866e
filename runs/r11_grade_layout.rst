.. ----------------------------------------------------------------
.. r11_grade_layout.rst: layout targets of the 160 MHz grade
.. ----------------------------------------------------------------

=======================================
R11 Layout targets of the 160 MHz grade
=======================================

Run R11 took the grade from its first layout (run R10) to the settings that run R12 signs off.
It aimed at the targets that release 1.0 left open: no global-route overflow, A1 to A3 and B1 at
or under about 65% routed density, no clk tree net across a memory, a clk spread of at most 0.20
ns on the maximum-RC SPEF, and the utilization inside its tolerance. Each trial ran the whole
flow in a folder of its own with one settings file on top of the grade's, and was judged at
global route and after detailed routing by the flow's reports. A trial took one to two minutes
on 4 threads.

1 Placement trials
==================

The placement trials are listed in the following table. Density is the routed cell area over the
rows of each channel. Setup WNS is the flow's at the slow corner after detailed routing. T2 to C3
had the grade's own pins, and C4 on rev A's pins, which the grade must keep.

===== ============================================ ======== ===== ======== ========================
Trial Change                                       Overflow DRC   Setup    A1, A2, A3, B1
                                                   (tracks)       (ns)     density (%)
===== ============================================ ======== ===== ======== ========================
first rev A's settings, spare grid 66 um           72       0     -0.026   79.2, 79.3, 72.9, 71.5
T2    K1, C0, C1, C2 down 11 rows: B1 +34,000 um2  1,288    473   stopped  --
      of rows, B3 -33,000 um2
T3    A1 to A3, B1, B2, B3 held at 60% in global   718      0     -0.102   67.8, 69.1, 61.0, 62.7
      placement
T4    the narrows held at 45%                      61       0     +0.058   81.9, 81.4, 73.0, 74.8
T5    T4, and the junction widened to the          4        0     +0.041   79.7, 79.9, 73.9, 76.9
      corridor's width up to 260 um, held at 25%
T6    T5 with the junction up to 308 um            369      0     -0.009   --
T7    T5 with A1 to A3 held at 62%                 589      0     -0.069   61.5, 62.4, 54.9, 84.8
T8    T5 with the corridor from 260 to 308 um      73       0     +0.007   80.6, 82.0, 74.5, 76.1
      held at 45%
C1    T5 with the spare groups held                1        0     +0.043   80.2, 81.4, 74.3, 76.1
C3    C1 with shared tie cells                     3        0     -0.017   not kept
C4    C3 on rev A's pins                           120      0     not kept not kept
T9    C4 with the junction held at 15%             1        0     +0.052   77.7, 79.0, 73.5, 74.5
W1    T9 with the corridor from 260 to 430 um      179      0     --       --
      held at 45%
W2    T9 with 60 x 50 um around the two overfull   31       0     --       --
      gcells held at 30%
===== ============================================ ======== ===== ======== ========================

T9's figures in the table are those of its settings laid out again with the final sources and
flow, whose tree is the tree builder's own.

2 Overflow
==========

The first layout's overflow lay in the corridor (run R10). T4 held the narrows, where U0 and U1
face K1 and C0, at 45% in global placement, so that the window's cells leave the vertical tracks
to its nets. The vertical overflow there fell from 33 to 1 track, and what was left lay above the
ownership table. T5 widened the junction there to the corridor's whole width up to 260 um and
held it at 25%, because the resolver's nets to the output stage and the south pins' nets cross
it horizontally, and the overflow fell to 4 tracks. Two further holds made it worse: the
junction up to U1's lower halo (T6, 369 tracks) and the corridor between the junction and U1 at
45% (T8, 73 tracks), both because the cells that they pushed out went to the corridor's foot and
B3's west end.

On rev A's pins (C4) the south pins' and the output stage's nets met at the junction again, 120
tracks, and holding the junction at 15% (T9) took that to 1 track. The residue then lay in one or
two gcells in the corridor at y = 312 to 334 um, vertical, each one track over its capacity of
17. Holding the corridor there at 45% (W1) or a box of 60 x 50 um around the two gcells at 30%
(W2) pushed the cells into the junction and the narrows, 179 and 31 tracks. The grade keeps T9's
holds. With them the overflow was 0 to 2 tracks over the clock tree trials of section 5, and 0 in
the final layout (run R12).

3 Density
=========

Three different attempts were made to bring A1 to A3 and B1 to about 65%:

- T2 moved K1, C0, C1 and C2 down by 11 rows, to give B1 34,000 um2 more rows from B3, which
  was at 36%. B3 holds the output stage beside the east pins, and the narrower B3 sent its nets
  up the east routing strip: 746 tracks of vertical overflow there, 385 at the junction, and 473
  violations after detailed routing.
- T3 held A1 to A3 and B1, B2 and B3 at 60% in global placement. The cells went to the corridor,
  which routed at 89%, and to B2 and B3, whose candidate buses then overflowed the east strip:
  718 tracks. A1 and A2 still routed at 68% and 69%, because spares, scan, the tree and repair
  add 15 to 18 points after global placement.
- T7 held A1 to A3 alone at 62%. They routed at 62%, 62% and 55%, but the cells went through the
  corridor into B1, which routed at 85%, and 589 tracks overflowed, most of them in the east
  strip.

The reason is the row area. The west tower's channels hold about 170,000 um2 of cells (both
writers with the grade's port registers and buffers, the window's two sides and the resolver) in
219,000 um2 of rows between five memories whose heights fix them, so they average 77%. B1 holds
the lanes, 235,000 um2 in 317,000 um2 of rows. The only channels with room, B2 and B3 at 35 to
39%, lie across memory strips from that logic, and reach it only through the corridor and the
east strip, which the trials filled. On rev A's outline, which the grade fills to 59.5% (run
R12), the aim is therefore not met.

4 Area
======

C1 came to 543,186 um2 of cells, 60.3% of the core outside the memories, over the tolerance of 4
points (``utilization: 60.3% is over the target by more than 4.0%``). Repair gives every tied
memory input its own tie cell, 2,136 of them and 15,500 um2. In the grade, neighbouring pins of
one memory that take the same constant share a tie cell, up to the fanout limit of 8 and within
24 um along the pin edge, once after the placement's repair and again after the last repair on
global routes, which gives the ties back to each pin. The final layout has 500 tie cells at the
memories, 1,636 fewer (``ties: 500 shared tie cells for memory pins, 1636 removed``).

5 Clock tree
============

With the tree builder's own tree, T9's settings gave a register arrival spread of 0.230 ns on
the maximum-RC SPEF, and 37 of 833 clk tree nets had pins on both sides of a memory, so that they
routed round a strip's end. The grade's tree is therefore built in channels by a hook of its own
(specification, section 19.8): a trunk along the corridor's spine, a root at each channel's
mouth, the builder's trees below each root, and pad buffers that balance the branches. Its
trials are given in the following table, each on T9's settings. The spread is the project's
skew check on the flow's maximum-RC SPEF, and the sign-off figures are from ``signoff run
signoff/sma_160.toml --only slack,electrical``.

===================================== ======== ====== ======== ================= =========
Tree, wire values for the balance     Overflow Spread  Crossing Sign-off setup,   Cell area
                                      (tracks) (ns)   nets     hold (ns)         (um2)
===================================== ======== ====== ======== ================= =========
tree builder's own                    1        0.230  37       not run           530,610
channels, flow's values x 0.25, x 0.5 2        0.239  0        -0.004 (fail)     537,177
channels, flow's values x 0.6, x 0.8  2        0.147  0        +0.077, +0.064    539,944
channels, flow's own values           0        0.199  0        +0.038, +0.049    535,957
===================================== ======== ====== ======== ================= =========

The first channel trial read 0.174 ns at first, with the tree's nets named as the buffers that
drive them. The SPEF's name map then held each such name twice, once for the net and once for
the buffer, and 1,001 pins of the tree were not found when it was read (``[WARNING STA-1652] ... pin clock_mouth_4:20 not found``), so that part
of the tree's wire was left out. The nets now take the driver's name with ``_clk`` after it, and
the same layout read 0.239 ns. The skew and loop checks now fail on any warning in reading the
layout or its parasitics, and a bad input of the skew check names a clock buffer that the layout
does not hold. The sign-off command's slack check read the same parasitics with the same
warnings (1,001 in its timing log at the slow corner) and passed the layout, with setup +0.064 ns
and hold +0.010 ns.

The scaled wire values had been chosen on the misread SPEF. With the full parasitics the balance
underestimated the long branches: A1 was balanced to 1.340 to 1.359 ns and arrived at 1.416 to
1.457 ns, the gated branch of the fibre state at 1.188 ns and arrived at 1.218 ns. With the
flow's own values the balance overestimates every branch by 0.1 to 0.2 ns, but more evenly, and
the spread meets the target with 1 ps to spare. The values x 0.6 and x 0.8 gave a smaller spread
and more slack, but left 2 tracks of overflow in the same two gcells as T9, so the grade uses the
flow's own values.

6 Not run
=========

Only the trials named in section 5 were signed off, and only for slack and the electrical
checks. The bench, the equivalence proofs and the project's other checks ran on the final layout
alone (run R12).
