.. ----------------------------------------------------------------
.. r06_freeze_signoff.rst: whole sign-off at RTL freeze
.. ----------------------------------------------------------------

=====================================
R06 Sign-off at RTL freeze
=====================================

The RTL of commit 8341624 was synthesized and taken through every stage of the flow again, on
the outline of run R05 with the spare-flop fix of commit 3e9db0a, and the whole
sign-off ran on it with ``--record`` (both modes, slow, typical and fast corners, the kit's DRC
deck with its extra rules, and LVS). It took 29 min 42 s. The project's own scripts then ran on
the same layout.

The verdict line of the run::

    SIGNOFF PASS sma: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first run on that outline, before the fix, failed one item::

    FAIL  crossings    10 of 11 items passed, 100 s
            fail reset/rst_n: rst_n to spare_075_flop: stage 1 of 2 (spare_075_flop)
            must feed one flip-flop of its own clock and nothing else, and feeds nothing

The spare stage gave each spare flop the reset net of its nearest register. spare_075 stood
nearest the core reset synchronizer, whose registers take the raw rst_n, so the raw reset
reached a register outside the synchronizer's chain. The synchronizers' own registers now
provide no reset net to spare flops, and the crossing check passes.

The main figures of the run are given in the following table.

=========================================== =============================
Figure                                      Value
=========================================== =============================
setup slack, slow corner, func              +0.550 ns
setup and recovery slack, slow, shift       +1.543 ns
hold slack, fast corner, func, shift        +0.077 ns
hold slack, slow corner                     +0.267 ns
clock skew, clk (sign-off)                  0.192 ns
clock latency, clk, slow                    1.323 ns
port register skew, clk, slow               0.053 ns
static drop VDD, VSS                        0.082%, 0.090%
power at the workload, typical              38.2 mW
placed cells, cell area                     29,607, 505,323 um2
die                                         1,570.62 x 1,047.08 um
router violations, DRC markers              0, 0
LVS                                         clean, 192 ports, 30,363 nets
signal layers                               Metal2 to Metal5, none above
SRAM macros                                 11
port buffers                                every switching port
coverage, lines and branches                99.5%, 98.4%
mutants caught, all and control             29 of 30, 19 of 20
event interval, worst-case workload 1,084   cycles
=========================================== =============================

The project's scripts on the same layout all passed. Utilization was 56.1%. Spares took 6.25%
of the cell area in 226 groups, with every row point within 49.5 um of a group and all 226
spare flops on clock leaves and chains. The eight chains shifted in simulation with the traced
lengths. No control output was unknown after reset in four-state simulation of the RTL, the
synthesized netlist and the final netlist. The resolver loop kept 1.367 ns against its 1.0 ns
reserve. Every name that rev B builds on was found in the final netlist.

The whole sign-off was then repeated from a fresh clone of commit c7a28ad with an empty build
folder and an empty HOME, by ``make signoff``, which synthesizes, lays out, regenerates the feed
points, runs the sign-off command and then the project's scripts. It took 32 min 7 s on 8
threads, gave the same layout (29,607 cells, 505,323 um2), and ended as follows::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sma: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to judge there because the clone has no locked limits beside it. The
generated feed points came out equal to the committed ones, and every project script passed.

Two mutants survived. One inverts a bit of the holder's stored stations, which no output of
rev A reads, so no test at the ports can catch it. The other lets the ring's write-data
register go on shifting after byte 7, which the core has already captured about 21 ns after the
request, so only a core clock far slower than the specification's would show it. Both are
listed as known weaknesses of the testbench.

The run also states what it did not check. Metal density after fill was not checked. The RTL
equivalence rests on 20,000 random cycles for 130 of 14,917 compare points in the lanes'
extrapolation, the rest being proved. The crossings of rst_n and of the core reset
synchronizer's output are listed with a reason and not verified by structure. Shift mode was
not searched for crossings, because it only shifts the chains. Thirteen mutants were set aside
by rule, as changing only idle memory pins, unused reads or scan mode.

The power figure rests on the SRAMs' Liberty views and on a workload run without cell delays,
so glitch power is left out, and it is an estimate.
