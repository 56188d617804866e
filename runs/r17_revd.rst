.. ----------------------------------------------------------------
.. r17_revd.rst: run R17, rev D's ECO and sign-off
.. ----------------------------------------------------------------

==========================================
R17 Rev D: ECO and sign-off
==========================================

1 Cause
=======

Two changes were asked of rev C's next stepping, by metal alone: the holder keeps the upstream
segment on equal chi-square and equal stations, and trailer bits 18:11 carry PROPOSERS, the
number of fibre segments of the event with a candidate (specification, section 21). Rev D is
rev C's routed database changed by ``revd/revd.tcl`` in the flow's ECO stage, against rev D's
patched RTL (``revd/sma_revd.patch``).

2 ECO
=====

.. image:: sma_revd_layout.png
   :alt: rev D's spare cells and their wires on the routed layout
   :width: 480

The picture shows the 58 spare cells and the tie cell that rev D uses, and their wires: the
pulse from the corridor beside the resolver to B3, the clear, the count and the eight trailer
muxes in B3 (``make revd-picture``).

The script found every tap exactly once on rev C's database. Its log gives the taps as follows
(gate names are the ones synthesis gave, found by structure).

::

    revd: tap index_lower load u_resolver.u_compare._0457_/A1 (sg13g2_o21ai_1) to spare_062_low
    revd: tap index_lower load u_resolver.u_compare._0400_/B (sg13g2_nand2_1) to spare_062_low
    revd: core reset tree from _2372_, 236 nets
    revd: tap release_event u_resolver._0419_ (sg13g2_and3_2), inverted u_resolver._0420_
    revd: tap bit 14 select u_resolver.u_match_skid._432_ (sg13g2_nor2b_1), trailer pin A high in, 2 loads moved
    revd: 58 spares used, 8 trailer taps, 9 resets moved, 53 nets reported
    eco revd: 0 cells added
    eco revd: 0 cells removed
    eco revd: 0 cells moved
    eco revd: 0 cells resized
    eco revd: 109 nets routed again
    eco revd: detailed route left 0 violations, 0 antenna violations
    timing after revd, slow: setup WNS 0.787 TNS 0.000, hold WNS 0.235 TNS 0.000 ns
    timing after revd, fast: setup WNS 2.134 TNS 0.000, hold WNS 0.065 TNS 0.000 ns
    eco loop after revd: setup slack 1.429 ns at slow

The first run put ten loads on one net of the core reset tree, over the library's fanout limit
of 8, and the script now takes the nearest reset net with fewer than eight loads. The longest
new wires are the clear's last buffer (471.6 um, to the eight NOR2) and the pulse's second
buffer (290.9 um). Besides the rewired nets, the router moved the wires of three nets. The
stage takes 2.3 s, and a second run gave the same DEF, netlist and GDS.

3 Sign-off
==========

``signoff run signoff/sma_revd.toml`` gave SIGNOFF PASS, with the record written by
``--record`` (the first run failed only its record check, for want of rev D's rows). Its last
lines were:

::

    PASS  equiv        6 of 6 items passed, 49 s
    PASS  frozen       9 of 9 items passed, 57 s
    PASS  gatesim      24 of 24 items passed, 84 s
    PASS  power        4 of 4 items passed, 111 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: bench_event_cycles=1084 ... power_mw=28.113 period_ns=7.142 setup_slack_ns=0.83815 hold_slack_ns=0.07339
    SIGNOFF PASS sma_revd: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup and hold endpoints of rev C (run R15) and rev D are given in the following
table. Both are unchanged by the ECO.

======= ============ ======================================================= =========
Design  Check        Path                                                    Slack
======= ============ ======================================================= =========
rev C   setup, slow  u_fib_list0.u_macro/A_DOUT[34] to                       +0.838 ns
                     u_window.fib_capture0[26]/D
rev D   setup, slow  u_fib_list0.u_macro/A_DOUT[34] to                       +0.838 ns
                     u_window.fib_capture0[26]/D
rev C   hold, fast   scan_in[7] to u_ring_reset.stage1/SCD                   +0.073 ns
rev D   hold, fast   scan_in[7] to u_ring_reset.stage1/SCD                   +0.073 ns
======= ============ ======================================================= =========

The power run is the workload run with rev D's own case. Its stimulus lines, with the expected
words (E, EVENT, OUTCOME, RV) removed, have the same digest as rev C's (6d68bdf329f4fb2b), while
the whole files differ (rev C f56f9d723dae8fe9, rev D ba7189266a4ddd62), because every trailer
now carries PROPOSERS. The resolver run makes 35 proposals that rev C's rule decides the other
way.

4 Own checks
============

``make revd-checks`` passed every step. Its figures are given in the following table.

=========================== ==================================================================
Check                       Result
=========================== ==================================================================
four-state reset            RTL, synthesized and routed netlists pass
scan shift                  4,276 of 4,276 scan registers on 8 chains, order and length as
                            rev C's chain report
spares                      rev C's 253 groups, 48 spare gates in use
loop reserve                1.502 ns against 1.15 ns, on sign-off's slow-corner parasitics
captures                    32 captures, 787 of 787 checks, on rev D's routed netlist, 15 of
                            them on the count, its carries, clear and pulses
spare flops on leaves       253 on 133 nets, none on a net without a register of the design
nets named as instances     0 of 28,437
XOR below Metal1            87 layers, 14,606,121 shapes, 0 layers differ
bench on broken copies      good passes; noselect, passclear, idleclear, noreset, late and
                            revctie each fail with their expected first error
crossed netlists            rev D's cases fail on rev C's routed netlist and rev C's on rev
                            D's, each on a trailer that differs in bits 18:11 alone
slack of the spare cells    setup +1.895 ns into the flops, +0.930 ns through the muxes (slow),
                            hold +0.310 and +0.408 ns (fast)
proof, routed to RTL        EQUIVALENT, checked certificate, registers free
clock gate enables          55 timed, worst setup +1.568 ns (``make revd-gate-slack``, a
                            report outside ``revd-checks``)
=========================== ==================================================================

The bad inputs of the new checks were run: the XOR of a layout with one cell moved by one site
fails on Activ, GatPoly, pSD and Cont; the slack report at a 6.0 ns clock fails with -0.212 ns
through the trailer muxes; the proof of a netlist with count bits 0 and 1 exchanged at the
muxes ends with no relation between the registers (exit 2) after 5 minutes; and rev D's cases
on its own netlist in place of rev C's are refused by the crossed check. Coverage on rev D's
RTL is 99.5% of lines and 98.5% of branches, and 30 of 30 mutants and 20 of 20 control mutants
were caught. ``make handoff HANDOFF_REV=sma_revd`` built and checked rev D's views: 372 and 374
figures per corner within 3.6 ps of the block, and 192 pins identical to rev A's. ``make ci``
through ``.ci/run``, on a fresh clone of commit 612d290 with an empty HOME, passed its 19 steps,
rev D's bench among them, in 177 s.

5 Before and after
==================

=============================== ================ ==================
Figure                          Rev C (R15)      Rev D (R17)
=============================== ================ ==================
power, workload run             28.110 mW        28.113 mW
setup, slow                     +0.838 ns        +0.838 ns
hold, fast and slow             +0.073, +0.250   +0.073, +0.250
shift, recovery at rst_n, slow  +1.678 ns        +1.633 ns
loop slack                      1.507 ns         1.502 ns
clock gate enables, worst       +1.617 ns        +1.568 ns
static drop                     0.24%            0.24%
signal nets                     28,387           28,435
spare cells in use              0                58 and a tie cell
=============================== ================ ==================

6 Not checked
=============

A count one to four cycles late is not seen at the ports, and only the slack report guards the
pulse's crossing. The core reset with a count in flight comes during an event's output, not its
rounds. Two broken copies (idleclear, revctie) fail first on rev C's phases of their runs, so
the runs do not show that rev D's own phases would catch them alone. Rev D's power windows and
fill were not run. The densities of A1 to A3 and B1 are rev C's.
