.. ----------------------------------------------------------------
.. r09_release_1_0_1.rst: hand-off views and test gaps of release 1.0.1
.. ----------------------------------------------------------------

=====================================
R09 Release 1.0.1
=====================================

Run R09 rebuilt release 1.0's two layouts unchanged and corrected what the chip top reads from
them: the timing views, which now agree with the block in both modes at every corner, views of
the shift mode, the parasitics' provenance, the race runs, rev B's scan capture, the
equivalence statements, the clock tree's skew and the fill. No cell, wire, constraint or limit
of rev A or rev B changed.

1 Sign-off from a fresh clone
=============================

The whole run started from a fresh clone of commit a9ee909 with an empty build folder and an
empty HOME, as plain ``make signoff``. Later commits change documents, the shifted race target,
the fill and density targets, rows of the pending list for the fill's configurations and a
comment, none of which changes what ``make signoff`` builds or checks. The run took 78 min 27 s
on a machine shared with the fill's density runs, and ended as follows::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 224 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sma_revb: 31 passed; not applicable: rebuilt, levels, faults
    signoff: rev A and rev B signed off, own checks passed

The DEF files of both revisions are byte for byte those of release 1.0, and every figure that
the sign-off command reports equals run R08's except the RTL simulation's run time. The main
figures are given in the following table.

=========================================== ======================= =======================
Figure                                      Rev A                   Rev B
=========================================== ======================= =======================
setup slack, slow corner, func              +0.755 ns               +0.755 ns
hold slack, fast corner                     +0.102 ns               +0.102 ns
placed cells, cell area                     29,975, 510,610 um2     29,975, 510,610 um2
signal wire length                          1,703,046 um            1,705,236 um
die area                                    1,644,565 um2           1,644,565 um2
static drop, power at typical               0.17%, 38.34 mW         0.17%, 38.34 mW
loop reserve (check-loop)                   1.388 ns                1.388 ns
=========================================== ======================= =======================

The own checks of both revisions passed, now with rev A's equivalence step (``reva-equiv``)
and rev B's scan capture (``check-capture``) among them. ``make handoff`` and
``make handoff-bad`` then ran in the same checkout (section 2.3).

2 Timing views
==============

2.1 Hold at up_valid
--------------------

The slow views of release 1.0 asked 39 ps more hold at up_valid than the block (0.640 against
0.601 ns). The two figures were of different edges: 0.640 ns is the falling input, and the
block needs 0.598 ns for it, so the gap was 42 ps. The path runs from the input buffer input111
through u_up_writer.u_skid._480_, an inverter with eight loads, into the B2 input of the
sg13g2_a22oi_1 u_up_writer.u_skid._574_, whose A1 carries the complement of the same signal
through rebuffer2902, and ends at skid_data[40]. The view writer times two inputs that carry
one signal as switching together, which took 34.9 ps off the gate's rising delay and 22.7 ps off
its output slew (0.092 against 0.122 ns). The sign-off timer and the views' check time them one
by one. Input slew (0 ns), clock slew, clock latency (within 1 ps), derates and SPEF were the
same on both sides, and the path meets no clock gate.

The views are now written with joint switching off (tools/README.rst, section 6). The slow view
then asks 0.599 ns (falling) and 0.601 ns (rising) against the block's 0.601 ns. The tolerance
of 20 ps is unchanged, and ``make handoff-bad`` has a new case, a view written with the old
setting, which the check refuses with 1 fault (39 ps at up_valid).

2.2 Views of mode shift
-----------------------

Views of mode shift are built at every corner, from the same abstract and SPEF, and checked
against the block in mode shift. They have the same data arcs as func and differ at rst_n,
which in shift also has arcs from ring_clk. The check now also compares the resets, as recovery
and removal, so a mode compares 372 (func) or 374 (shift) figures at each corner, against 368
before. A func view checked as shift fails with 4 faults (4.47 ns at rst_n).

2.3 Results
-----------

The largest view-against-block differences, rev A and rev B, are given in the following table
before and after the change. Every R09 view passes. In the fresh clone of section 1,
``make handoff`` built and checked every view of both revisions in 4 min 29 s and exited 0, and
``make handoff-bad`` refused all twelve broken inputs in 25 s.

============= ============= ============== ============= ==============
Run, mode,    Setup (ps)    Hold (ps)      Late output   Early output
corner                                     (ps)          (ps)
============= ============= ============== ============= ==============
R08 func slow +1.4, +1.4    +39.2, +39.3   +1.8, +1.9    -1.5, -1.6
R08 func typ  +1.2, +1.2    +5.2, +5.1     -2.5, -2.5    -1.2, -1.1
R08 func fast +0.6, +0.5    +1.9, +1.9     -1.6, -1.5    -1.1, -1.0
R09 func slow +1.4, +1.4    +1.2, +1.1     +1.8, +1.9    -1.5, -1.6
R09 func typ  +1.2, +1.2    -0.6, -0.6     -2.5, -2.5    -1.2, -1.1
R09 func fast +0.6, +0.5    -0.4, -0.4     -1.6, -1.5    -1.1, -1.0
R09 shift     +1.4, +1.4    +1.2, +1.1     +1.8, +1.8    -1.5, -1.6
slow
R09 shift typ +1.2, +1.2    -2.8, -2.8     -2.5, -2.5    -1.2, -1.1
R09 shift     +0.6, +0.5    -1.5, -1.5     -1.5, -1.6    -1.1, -1.0
fast
============= ============= ============== ============= ==============

3 Parasitics by corner
======================

The flow, sign-off and the hand-off extract with the PDK's default rule set, which the PDK's
flow configuration selects. The PDK also has alternative minimum, nominal and maximum rule sets,
which that configuration leaves unselected. As a sensitivity to them, each routed layout was
extracted once per corner with the matching alternative set (maximum RC for slow, nominal for
typical, minimum for fast), with the technology LEF's cut resistances (``make extract``, 24 s for
six files). The extractor read the sets without a warning, but they give about 2.5 times the
capacitance of the default set, almost all of it coupling (rev B is within 0.4 pF of rev A).

On Metal2 to Metal5 the alternative nominal set has 3.8 to 4.0 times the coupling per um of the
default set and 0.44 to 0.81 times its fringe. At Metal2's minimum spacing (0.21 um) it gives
0.460 fF/um, the default set 0.117 fF/um, and the PDK's own layout extraction coefficients
0.232 fF/um. Between the three alternative sets the ratios are the usual ones (1.11 and 0.89).
Which set is nearer the silicon was not settled here, since no measured or field-solver
reference was at hand.

The block was timed on each SPEF in one session per corner with only that corner's libraries
(``make extract-table``). The following tables, written by flow/spef_table.py for rev A, give
the total capacitance in pF of each SPEF (the alternative set, the flow's nominal extraction
with scaled units, and sign-off's), then sign-off's 20 worst endpoints with sign-off's slack, the
block on the scaled SPEF and the block on the alternative set. Sign-off's figures are those of
run R08, whose layouts R09 rebuilt unchanged.

.. include:: r09_extraction_table.rst

On the alternative sets, sign-off's 20 worst setup endpoints lose 0.091 to 0.701 ns and none
fails, the largest losses at the skid registers of the west and north ports. Beyond them, rev A
misses setup at the slow corner at 751 endpoints (737 on clk and 14 on the reset bound), worst
u_resolver.u_match_skid.out_data[14] at -4.906 ns where sign-off has +1.110 ns, spread over
u_resolver (296), u_window (216), u_fib_writer (65), the lanes (99) and others. Rev B misses at
752. The typical corner passes (setup +0.105 ns), and hold passes at fast (+0.023 ns). Eight
outputs' own wires reach their drivers' maximum capacitance on these SPEFs, where the view
writer gives their clock-to-output arcs no load index, so views built on them failed the check
by up to 101 ps (integration notes, section 8.5). The hand-off keeps the scaled SPEFs on the
default set, as sign-off does.

4 Race runs
===========

The races run now places each race frame's access at a chosen clk edge: the bench holds the
trailer at the east port until that edge after the frame's request edge, and a companion frame
one edge off bounds the access from the other side (Ushuaia-SMA interface, section 5.4). A
write during the events must fall between the phase's first and last event. A race that misses
its cycle prints ``coincidence missed`` and fails the run. The check found that the ROUNDS write
of rounds_inflight landed before the first event's round 0 ended, so no event ran with the old
setting; the case now writes it about 270 clk cycles into the stream. The shifted case
(``make sim-races-bad``) misses all ten::

    coincidence missed: race 1 (events_clear): the frames place the access at edge 1 or later
    and at edge 5 or earlier, and the trailer's count was aimed at edge 6
    sim-races-bad: 10 of 10 races missed their coincidence, BENCH FAIL

All 13 runs pass on rev A and rev B in both simulators. The sign-off command's bench, coverage
and mutant checks gave 99.5% of lines and 98.4% of branches, 29 of 30 mutants on rev A and 30 of
30 on rev B, 20 of 20 control mutants on both.

5 Scan capture on rev B
=======================

``make check-capture`` shifts five patterns into rev B's routed netlist, pulses clk once with
scan_en low and scan_mode high, and shifts out. The sticky register
u_resolver.overflow_sticky_register (chain 4, position 135) and its neighbours at 133, 134,
136 and 137 must hold the values that the netlist's gates give. The results are given in the
following table.

================ ====================== ========= ======= =======
Case             Set, strobe, bit 1,    Expected  Rev B   Rev A
                 held
================ ====================== ========= ======= =======
set              1, 0, 0, 0             1         1       0
clear            0, 1, 1, 1             0         0       0
keep             0, 0, 1, 1             1         1       0
keep on a write  0, 1, 0, 1             1         1       0
set over clear   1, 1, 1, 1             1         1       0
================ ====================== ========= ======= =======

Rev B passes all 25 compares in 13 s. Rev A's netlist, whose D input is tied low, fails the four
cases that expect 1 and no neighbour (``make check-capture-bad``).

6 Equivalence
=============

Both revisions were compared with their RTL by the sign-off command and by the project's step.
The verdict lines were as follows, rev A first::

    PASS  equiv        6 of 6 items passed
        note: compared only with scan_en = 0
        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  rtl          7 of 7 items passed
        note: not a full proof: 136 of 14917 compare points rest on 20000 random cycles
        (g_lane[0].u_lane.s1_extrapolated_x[10], ... and 133 more)
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
    registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...
    boxes, compared at their pins alone: 11

Rev B's differ only in the count: 134 of 14,917 points rest on random cycles. Rev A's routed
netlist had not been through the project's step before; ``make reva-equiv`` proved it in
1 min 3 s, and it now runs in ``make signoff``.

7 Clock tree of clk
===================

``make clock-sinks`` timed every clk sink on sign-off's SPEF. Registers arrive from 1.335 to
1.685 ns around 1.403 ns at the slow corner, a spread of 0.350 ns (sign-off 0.349 ns, R06
0.192 ns), and 0.134 ns at the fast corner. The causes are given in the following table, each
set aside in turn, latest first.

============================================ ====== ============ ======= ======== ======
Cause                                        Sinks  Arrival (ns) Offset  Removed  Left
============================================ ====== ============ ======= ======== ======
clkbuf_5_0_0_clk branch, A3 to A2 across     132    1.467-1.685  +0.120  0.168    0.183
u_up_list1
clkbuf_6_17__f_clk, A1 to A2 across          56     1.423-1.517  +0.064  0.050    0.133
u_fib_list1 and u_up_list0
behind the 24 clock gates                    1,150  1.355-1.468  +0.004  0.009    0.124
free branches in B2 and B3                   171    1.362-1.459  +0.027  0.024    0.100
============================================ ====== ============ ======= ======== ======

Three tree nets of the west tower (clkbuf_5_0_0_clk, clkbuf_6_1__f_clk and clkbuf_leaf_39_clk)
have sinks on both sides of u_up_list1. The memories block Metal1 to Metal4 and, since R07, the
west die margin is closed to Metal2 and Metal4, so they route round the memory's east end: 1,260
and 1,334 um against pin boxes of about 220 um. The tree cells are those of the tree stage
(one leaf moved by one site), so repair did not cause this, and no sink lies in the east strip.
The spare-only leaves (clkbuf_leaf_249_clk with 8 spare flops, clkbuf_leaf_340_clk with 2) arrive
0.02 ns early, and the SRAM clock pins 0.063 ns early.

The skew costs hold at the slow corner. The worst pairs are given in the following table, with
the share that the clock arrivals take.

=========== ======================================== ======== ======= =========
Check       Launch to capture                        Slack    Clock   Balanced
=========== ======================================== ======== ======= =========
hold, slow  u_resolver.u_fibres.snapshot[99] to      0.194    0.330   0.524
            pointer[70]
hold, slow  pointer[207] to pointer[206]             0.208    0.351   0.558
hold, fast  spare_105_flop to g_slot[9].entry[25]    0.075    0.096   0.171
setup, slow up_valid to u_skid.out_data[9]           0.606    0.075   0.680
setup, slow s2_residual_y[0] to s3_inner_y[21]       0.821    0.108   0.929
=========== ======================================== ======== ======= =========

The slacks are this script's, on the PDK's Liberty files, and read lower than sign-off's on the
platform's copy (0.194 against 0.231 ns for the first row). 911 of 58,517 timed pairs capture
more than 0.1 ns after launch at the slow corner, 766 of them in the detoured branches. The two
spare-only leaves and their ten flops take about 0.09 mW at typical (estimate, 1.2% of
sign-off's 7.35 mW of clock power), and all 217 spare flops on clk about 1.27 mW.

The project's skew check read the nominal SPEF at both corners, so its slow figures were low
(1.292 to 1.617 ns). It now reads each corner's own SPEF: 1.356 to 1.725 ns around 1.430 ns on
the flow's maximum-RC SPEF, a spread of 0.369 ns.

8 Fill and density
==================

The block's GDS had no fill. ``make fill`` writes a filled copy of each revision: Metal1 to
Metal5 by the layout tool's density fill on the routed DEF, in 5.0 x 2.0 um tiles and then 2.0 um
squares, 0.42 um from every shape and not over the memories below Metal5, and Activ in 3.4 um
tiles 1.1 um from every cell, all on the filler datatype in the top cell. The PDK's own filler
script fills only inside a seal ring: on rev A it ran 19 min in 10.8 GB and wrote no fill shape.
The fill check refuses planted Metal2 fill over a memory and TopMetal1 fill in the core
(``make fill-bad``).

The PDK's density rules then ran through the sign-off command's DRC with density on
(signoff/sma_fill.toml and signoff/sma_revb_fill.toml, ``--only drc``), in 3,139 s on rev A
without fill and 2,045 s and 1,808 s on the filled copies. The density of each layer over the
die is given in the following table.

========== ======== ================ ================ ================
Layer      Limits   Rev A unfilled   Rev A filled     Rev B filled
========== ======== ================ ================ ================
Activ      35-55%   34.59%           36.01%           36.01%
GatPoly    >= 15%   18.98%           18.98%           18.98%
Metal1     35-60%   31.47%           41.10%           41.10%
Metal2     35-60%   20.27%           28.42%           28.42%
Metal3     35-60%   24.19%           31.40%           31.39%
Metal4     35-60%   23.58%           39.37%           39.33%
Metal5     35-60%   18.82%           47.24%           47.21%
TopMetal1  25-70%   5.65%            5.65%            5.65%
TopMetal2  25-70%   0.00%            0.00%            0.00%
========== ======== ================ ================ ================

Without fill, 28 items failed, 20 of them in the 30 metal windows, the lowest Metal5 at 16.69% in
the window from (770.62, 247.08) um. With fill, no window of any layer fails and no maximum is
exceeded, and the other 862 rules of the deck find nothing. The runs ended::

    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (785.31, 523.54) in sma
    fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (785.31, 523.54) in sma
    fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (785.31, 523.54) in sma
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (785.31, 523.54) in sma
    SIGNOFF FAIL sma_fill (not signed off): 0 passed; failed: drc

These four rules judge the whole chip. The chip top makes up the area outside the block on Metal2
and Metal3 (108,143 and 59,263 um2 for rev A), and on TopMetal1 and TopMetal2 over it too. They
were listed in signoff/pending after the runs. A repeat on rev A's filled copy with the rows in
place (1,541 s) ended with the DRC check open on exactly those four and nothing else::

    OPEN  drc          3 of 7 items passed, 1541 s
    SIGNOFF PARTIAL sma_fill (not signed off): 0 passed; open: drc; not run: lock, design, ...

Rev B's filled copy was not run again.

9 Release
=========

``signoff run --release`` then ran on both configurations in the checkout of section 1, brought
to commit 42e65cb, one after the other. It leaves out the PDK's extra DRC rules for a block of
over 10,000 cells, which it notes. It took 12 min 15 s and 11 min 44 s and ended as follows::

    SIGNOFF PASS sma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sma_revb: 31 passed; not applicable: rebuilt, levels, faults

10 Not run
==========

Neither sign-off nor LVS ran on the filled GDS, and the
fill's coupling was not timed. Neither the default nor the alternative rule sets were compared
with a measured or field-solver reference. The clock analysis could not look at R06's tree, whose
layout no longer exists, and did not count the hold buffers that the skew made the flow insert.
The scan capture ran without delays. Rev B's sweep phases in the window run were not converted to
port checks.

``make ci`` passed all ten steps from a fresh clone of commit 97ecfc4 with an empty HOME, in
22 min 22 s on the shared machine, 18.6 min of it in the equivalence proof of the placed netlist,
which took 39 s when run again alone. From a fresh clone of commit 42e65cb it passed all ten in
4 min 36 s.
