.. ----------------------------------------------------------------
.. r12_release_1_1.rst: the 160 MHz grade signed off, release 1.1
.. ----------------------------------------------------------------

=============================================
R12 Release 1.1 and the 160 MHz grade
=============================================

Run R12 laid out the 160 MHz grade with the settings of run R11, signed it off, ran the project's
checks and the hand-off on it, and rebuilt release 1.0.1's two revisions beside it from a fresh
clone.

1 Sign-off from a fresh clone
=============================

The whole run started from a fresh clone of commit 8181ef6 beside the locked limits, with an
empty build folder and an empty HOME, as plain ``make signoff`` followed by ``make handoff``.
Later commits change documents only. It took 33 min 21 s and ended as follows::

    SIGNOFF PASS sma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sma_revb: 31 passed; not applicable: rebuilt, levels, faults
    signoff-140: rev A and rev B signed off, own checks passed
    SIGNOFF PASS sma_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    g160-signoff: the 160 MHz grade signed off, own checks passed
    signoff: every design signed off, own checks passed
    ...
    handoff sma_160: PASS

A first fresh clone, of commit cfb095e, signed off rev A and rev B but failed their loop check,
and was stopped during the grade's sign-off. The loop check then failed on every timer warning: clk at 7.142 ns and ring_clk at 50 ns
have no common period, and the timer says so (``[WARNING STA-1010] No common period was found
between clocks clk and ring_clk.``). The skew and loop checks now pass that one warning by name
and fail on every other (commits ef5a78e and 8181ef6).

Rev A's and rev B's DEFs are identical to release 1.0.1's, by their SHA-256. A clone of commit
96cbde2 of release 1.0.1, laid out with ``make layout`` and ``make revb-layout``, gave the same
digests::

    33bb60d88def41d640356faf065e1eb2dbc879c30670a8855cf34b0e2e9b0283  build/flow/sma_final.def
    f63d3a7130857adbcf832c6d6d020f960ec26c6f698bc5fd04b9206aa5bdd6e8  build/flow/sma_revb.def

An earlier fresh clone of commit 06eb6ca ran ``make signoff-140`` alone, in 17 min 25 s, with the
same verdicts and digests. The grade's sign-off wrote its figures to ``runs/signoff.csv`` with
``--record`` on the same layout, in the working tree, where its DRC took 459 s.

2 Grade
=======

The grade's figures are given in the following table, beside rev A's release layout (run R09)
and the grade's first layout (run R10). The sign-off figures are the sign-off command's, the
spread is the project's skew check on the flow's maximum-RC SPEF, and the densities are the
flow's, routed.

=============================================== ============ ============ ============
Figure                                          Rev A (R09)  Grade, first Grade, final
                                                             (R10)        (R12)
=============================================== ============ ============ ============
clk period (ns)                                 7.142        6.25         6.25
cells                                           29,975       31,631       30,028
cell area (um2)                                 510,610      538,920      535,957
utilization (project's script)                  56.7%        59.8%        59.5%
global-route overflow (tracks)                  36           72           0
router violations                               0            0            0
setup WNS, sign-off, slow (ns)                  +0.755       +0.022       +0.038
hold WNS, sign-off, fast, slow (ns)             +0.102,      +0.070, n/r  +0.049,
                                                +0.229                    +0.141
clk tree nets across a memory                   38           n/r          0
clk spread, slow, maximum-RC SPEF (ns)          0.369        0.491        0.199
A1, A2, A3, B1 routed density (%)               76, 76, 69,  79, 79, 73,  78, 78, 74,
                                                67           72           74
loop slack, sign-off parasitics (ns)            1.388        n/r          1.128
static drop (%)                                 0.17         n/r          0.15
spares, share and reach                         6.29%,       n/r          6.59%,
                                                48.4 um                   47.0 um
power, workload (mW, estimate)                  38.3         n/r          45.4
=============================================== ============ ============ ============

Rev A's crossing count is the project's crossing check on rev A's layout, which its bad input
uses (``check-clock-crossings-bad``: 38 nets, among them the three of run R09 round u_up_list1).
R10's hold at the slow corner and the figures marked n/r were not recorded. The power is the
sign-off command's estimate from a workload run without cell delays.

The worst setup path is a memory read, from u_owner_ram's A_DOUT[27] to
u_resolver.u_compare.stored_holder[2], with +0.038 ns. Its memory clock arrives 0.154 ns after
the register's (specification, section 19.5). The ports had the following slack at the slow
corner (``make g160-port-slack``)::

    port west_in    slack  1.778 ns from up_data[32] to u_up_writer.u_skid.port_data[32]$_DFF_P_/D
    port north_in   slack  0.951 ns from fib_data[18] to u_fib_writer.u_skid.port_data[18]$_DFF_P_/D
    port east_in    slack  0.738 ns from match_ready to u_resolver.u_match_skid.out_data[41]$_DFFE_PP_/D
    port west_out   slack  2.023 ns from u_up_writer.u_skid.in_ready$_DFF_PP0_/Q to up_ready
    port north_out  slack  0.986 ns from u_fib_writer.u_skid.in_ready$_DFF_PP0_/Q to fib_ready
    port east_out   slack  1.880 ns from u_resolver.u_match_skid.out_data[23]$_DFFE_PP_/Q to match_data[23]

Against rev B retimed at 6.25 ns (run R10), the west input gained 2.05 ns and the north 0.98
ns. The placed layout's worst setup slack, before the clock tree, was +0.164 ns.

3 Own checks
============

``make g160-checks`` ran every own check of the grade on its final layout: the four-state reset
run on the RTL and on the synthesized and routed netlists, the scan chains and their shift, the
skew at the slow and fast corners, the spares, the loop reserve, the sticky register's five
captures, the port buffer's unit bench in both simulators, the crossing check and the
equivalence proof of the routed netlist against the patched RTL. All passed. Excerpts::

    utilization: 59.5% (target 56.0%, tolerance 4.0%)
    check_floorplan: PASS
    xprop PASS
    scan chains: 4452 of 4452 scan registers on the 8 chains
    scan shift PASS
    clk       registers    4311    1.352    1.551    1.439    0.199
    clk       sram_pins      12    1.392    1.495    1.444    0.103
    clk       registers    4311    0.591    0.647    0.613    0.056
    share: 253 groups, 2277 cells, 35346 um2 of 535957 um2 of cells, 6.59% (at least 2.0%)
    reach: 257934 row points sampled every 2.5 um, worst 47.0 um from a group at (1555.68 563.22), 0 beyond 50 um
    flops: 253 spare flops, by clock clk 246 ring_clk 7
    flops: 15 spare flops on leaves that clock no register of the design
    loop_slack: 187 endpoints, worst 1.128 ns at u_owner_ram.u_macro/B_DIN[24] from u_resolver.tag[2]$_DFFE_PP1P_/Q (reserve 0.55 ns)
    scan capture PASS
    clock_crossings: build/sma_160/flow/sma_final.def, 920 tree nets of clk, 11 memories, 0 nets across a memory

Each check failed on its bad input: ``check-clock-crossings-bad`` (38 nets across a memory in
rev A's layout), ``check-skew-spef-bad`` (6 warnings at each corner), ``g160-check-capture-bad``
(the grade's netlist with the sticky register tied, keep_write and set_over_clear captured 0),
and ``check-skid-bad`` (a buffer that takes a fourth beat: 5 beats inside, a beat lost). The loop
check's warning rule failed on the trial layout of run R11 whose tree nets shared their drivers'
names (1,001 warnings).

4 Hand-off
==========

``make handoff`` built and checked the views of rev A, rev B and the grade, and exited 0. The
grade's views agree with the block within 3.2 ps in both modes at every corner (372 figures in
func and 374 in shift), and its abstract has the same 192 pins and 232 shapes as rev A's::

    model shift typ: hold  worst difference -0.0032 ns at rst_n (ring_clk, block -1.090 ns)
    check_handoff_timing shift typ PASS
    signoff: sma_160 PASS, 34 checks, 0 not passed
    signoff: def build/sma_160/flow/sma_final.def as signed off
    pins: 192 and 192 pins, 232 shapes on Metal3, Metal4, TopMetal1, 0 differences
    handoff sma_160: PASS

Rev A's and rev B's views were checked as in run R09 and passed.

5 Continuous integration
========================

``.ci/run`` in a fresh clone of commit cfb095e with an empty HOME passed all 14 steps in 2 min 24
s, while the first release run of section 1 ran beside it. A second run, of commit e523e78 and
alone on the machine, passed all 14 steps in 2 min 29 s. The two equivalence proofs of the placed
netlists ran side by side and both ended EQUIVALENT.

6 Not run or not met
====================

A1 to A3 and B1 stay above the density aim, as listed in ``signoff/pending``. The spread of 0.199
ns meets its aim by 1 ps, and the overflow of 0 tracks was 0 to 2 over trials with the same
holds (run R11). 15 spare flops sit on leaves that clock no register (design review, F3). Sign-off's
own clock skew figure for the grade is 0.230 ns, which it does not hold to a limit. No filled
copy of the grade's GDS was made. ``signoff run signoff/sma_160.toml --release`` on the same
layout gave ``SIGNOFF PASS sma_160: 30 passed``.
