.. ----------------------------------------------------------------
.. r08_revb_release.rst: rev B and the sign-off of release 1.0
.. ----------------------------------------------------------------

=====================================
R08 Rev B and release 1.0
=====================================

Run R08 cut rev B into rev A's final database and signed off both revisions. ``make signoff``
builds rev A from the RTL to GDS, runs the sign-off command on it and the project's own checks,
then builds rev B's sources from eco/revb.patch, synthesizes them, runs the ECO stage on rev A's
routed database, signs rev B off against the same locked limits with the frozen checks against
rev A's final DEF, and runs rev B's own checks, the layer XOR and rev B's equivalence proof.

1 Runs
======

The first whole run started from a fresh clone of commit 8dbf26c with an empty build folder and
an empty HOME, as ``make signoff SIGNOFF_FLAGS=--record``, which wrote the sign-off command's
figures of both revisions to runs/signoff.csv. It took 60 min 1 s on a machine shared with other
runs. Its verdict lines were::

    SIGNOFF PASS sma: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sma_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check of rev B passed. Rev A's own checks stopped at the check of the nets that rev B
builds on, because one make variable named both rev A's final netlist and rev B's ECO netlist;
commit 647cd4f gave rev B's its own name and lets every own check run before the target fails.

The second whole run started from a fresh clone of commit 833a8b5, which holds the recorded
figures, with an empty build folder and an empty HOME, as plain ``make signoff``. It took 47 min 26 s, built
the same layouts (29,975 cells and 510,610 um2, the same 14 spares) and ended as follows::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sma_revb: 31 passed; not applicable: rebuilt, levels, faults
    signoff: rev A and rev B signed off, own checks passed

Every own check of both revisions passed in it: the floorplan and utilization checks, the
four-state reset runs, the scan shift, the clock skew, the spare rule, the check of the nets that
rev B builds on, the loop reserve (1.388 ns in both), the layer XOR and rev B's equivalence proof.
The sign-off command notes that metal density was not checked.

2 ECO
=====

The ECO stage (eco/revb.tcl sourced by flow/eco.tcl) read rev A's final database and found its
taps by name and structure. It used the 14 spare cells given in the following table, each the
free one of its type nearest to the point given by the pins that it joins or by a waypoint along
the east routing strip, and routed 37 nets again, the 14 new ones and those that lost a pin.

=============== ================= ==================== ===================== ============
Function        Spare             Place (um)           New net               Length (um)
=============== ================= ==================== ===================== ============
x0              spare_056_xor2_1  612.48, 243.81       revb_x0               16.1
m0              spare_056_mux2_1  603.84, 240.03       revb_m0               82.6
x1              spare_073_xor2_1  637.44, 179.55       revb_x1               12.3
tie             spare_073_mux2_1  634.56, 187.11       revb_tie              53.4
keep_n          spare_134_nand2_1 1,016.64, 667.17     revb_keep_n           583.5
clear_n         spare_146_nand2_1 984.48, 735.21       revb_clear_n          99.9
set_n, B3       spare_228_buf_1   1,490.88, 171.99     revb_set_n_1          253.6
set_n, B2       spare_204_buf_1   1,523.52, 387.45     revb_set_n_2          229.8
set_n, B1       spare_129_buf_1   1,523.04, 599.13     revb_set_n_3          614.6
keep_n, B1      spare_128_buf_1   1,458.24, 599.13     revb_keep_n_1         383.1
keep_n, B2      spare_203_buf_1   1,458.24, 379.89     revb_keep_n_2         299.4
keep_n, B3      spare_229_buf_1   1,554.72, 175.77     revb_keep_n_3         360.7
next, register  spare_147_nand2_1 1,048.80, 735.21     revb_next_register    69.5
next, trailer   spare_224_nand2_1 1,209.12, 171.99     revb_next_trailer     17.3
=============== ================= ==================== ===================== ============

The stage reported 0 cells added, removed, moved and resized, and the router left no violation and
no antenna violation. The first version of the sticky bit's mapping, with one next gate at the
nearest spares, drove a 1,582 um net from one NAND2 and missed setup at trailer bit 19 by 1.54 ns
in the flow's timing. Forming next at both ends and carrying the crossing signal by three spare
buffers along the strip met it. The ownership loop kept 1.285 ns of setup slack at the slow
corner before and after the change in the flow's timing, because its worst path does not pass the
tie-break, and 1.388 ns on sign-off's parasitics of rev B (check-loop, reserve 1.0 ns).

3 Sign-off figures
==================

The main figures of both revisions are given in the following table. They come from the first
run, which the second repeats within the recorded bands.

=========================================== ======================= =======================
Figure                                      Rev A                   Rev B
=========================================== ======================= =======================
setup slack, slow corner, func              +0.755 ns               +0.755 ns
setup slack, slow corner, shift             +1.937 ns               +1.937 ns
hold slack, fast and slow corners           +0.102 ns, +0.229 ns    +0.102 ns, +0.229 ns
clock skew and latency, clk (sign-off)      0.349 ns, 1.373 ns      0.349 ns, 1.373 ns
static drop                                 0.17%                   0.17%
power at the workload, typical              38.34 mW                38.34 mW
placed cells, cell area                     29,975, 510,610 um2     29,975, 510,610 um2
die area                                    1,644,565 um2           1,644,565 um2
DRC markers, LVS                            0, clean                0, clean
timed and excepted endpoints, exceptions    20,360, 2,764, 7        20,362, 2,764, 7
coverage, lines and branches                99.5%, 98.4%            99.5%, 98.4%
mutants caught, all and control             29 of 30, 20 of 20      30 of 30, 20 of 20
cells added, removed, moved, resized        --                      0, 0, 0, 0
nets routed again                           --                      37
=========================================== ======================= =======================

Rev B's frozen check passed all nine items (ports, pins, pin order, outline, placement, base
layers, clock tree, the TopMetal1 and TopMetal2 straps). Its equivalence check against the
resynthesized patched RTL passed, and the project's equivalence step proved rev B's final netlist
equal to the patched RTL, with scan_en held at 0. The layer XOR of rev A's and rev B's
GDS found no difference on any of the 87 drawn layers below Metal1 that the kit's layer
properties name (14,562,286 shapes compared), and the same check failed on a rev B GDS with one
cell moved by one site (``make check-xor-bad``). Rev B's bench passed all twelve runs on the
patched RTL and on the final netlist, and the mutant of the holder's stored stations, which
survives on rev A, was caught by +test=core_reset.

The project's checks on rev B passed: the four-state reset run on the patched RTL, the
synthesized and the final netlist, the scan shift through all eight chains, the clock skew at
both corners, the spare rule (14 of 1,610 spare gates in use) and the loop reserve.

4 Hand-off
==========

``make -k handoff`` built both revisions' views from the first run's layouts. The abstracts, the
Liberty checks and the sign-off verdicts passed, and the two abstracts have identical pins (192
pins, 232 shapes). The comparison of the views with the block's timing passed at the typical and
fast corners and failed at the slow one, in both revisions, on the hold at up_valid (view 0.640
ns, block 0.601 ns, over the 20 ps tolerance). The figures are in the integration notes, section
8.5. The failure is listed as open.

5 Release
=========

``signoff run --release`` then ran on both configurations in the second run's checkout, one
after the other. It applies the release bars, with nothing open, and leaves out the kit's extra
DRC rules for a block of over 10,000 cells, which it notes. It took 11 min 49 s and 12 min 25 s,
and ended as follows::

    SIGNOFF PASS sma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sma_revb: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0 is commit 833a8b5, from which the figures of this run come. Later commits change
the documents and the list of open items only.

6 Not checked
=============

Scan capture of the sticky register, whose D input is no longer constant in rev B, is judged by no
sign-off check and was not tested. Metal density after fill was not checked. The hold failure of
the slow timing views was not traced.
