.. ----------------------------------------------------------------
.. r23_1lane_revb.rst: run R23, the derivative's rev B, ECO and sign-off
.. ----------------------------------------------------------------

======================================================
R23 Rev B of the one-lane derivative: ECO and sign-off
======================================================

1 Cause
=======

The derivative's next stepping adds ROUND_LIMIT to trailer bit 10 and STATUS bit 6 by metal
alone (specification, section 23). Rev B is the derivative's closure database changed by
``eco/sma_1lane_revb.tcl`` in the flow's ECO stage, which now reads its input layout from the
setting ECO_INPUT (``closure`` here), against the patched RTL of ``eco/sma_1lane_revb.patch``.

2 ECO
=====

.. image:: sma_1lane_revb_layout.png
   :alt: the spare cells of rev B of the derivative and their wires
   :width: 480

The picture shows the 17 spare cells of the change and their wires: the flag beside the event
control in B3 and the trailer MUX2 at the east end of B3, the crossing up the corridor beside
the candidate memories, and the sticky bit and its read term beside the register unit in B1
(``make l1b-picture``).

The script found every term exactly once, by its function over its registers. Its log gives the
taps as follows (gate names are the ones synthesis gave).

::

    round_limit: core reset tree from _1884_, 331 nets
    round_limit: tap start_sweep u_resolver._1065_ (sg13g2_a21o_1), round_proposed u_resolver.round_proposed
    round_limit: tap release_event net4639 (sg13g2_inv_1)
    round_limit: flag flop spare_245_flop at 1035.6 224.9 um, 25.7 um from the event control
    round_limit: tap bit 10 select u_resolver.u_match_skid._0407_ (sg13g2_nor2b_1), trailer pin A high in, 2 loads moved
    round_limit: tap write_status _1612_, STATUS select _1611_, access_data[6] _0129_
    round_limit: tap trailer_sent u_regs._0020_
    round_limit: sticky flop spare_159_flop at 1009.2 769.2 um, 17.4 um from list_overflow
    round_limit: reset spare_245_flop on core reset net7674 already
    round_limit: reset spare_159_flop on core reset net3846 already
    round_limit: 17 spares used, 1 trailer taps, 0 resets moved, 17 nets reported
    eco 1lane_revb: 0 cells added
    eco 1lane_revb: 0 cells removed
    eco 1lane_revb: 0 cells moved
    eco 1lane_revb: 0 cells resized
    eco 1lane_revb: 38 nets routed again
    eco 1lane_revb: detailed route left 0 violations, 0 antenna violations
    eco loop after 1lane_revb: setup slack 0.750 ns at slow

The closure layout that the stage starts from is the one signed off in runs R21 and R22: the
closure stage added 57 cells (56 hold buffers and one capacitance buffer) and resized none. The
excerpt in run R21 was an earlier trial's log and is corrected there. The first run of the
script stopped on a variable of its own that shadowed the stage's list of corners, and the next
stopped in the free-spares report on the groups that carry no flop. The stage takes under 9 s,
and each later run, the one inside ``make l1b-signoff`` included, gave the same DEF (sha256
753beb2520c8fce6...).

The crossing's chain is given in the following lines (``make l1b-crossing-route``). It climbs the
corridor beside C0 to C3 and crosses the band where U0 and C0 share a height, where the
derivative's global route overflowed.

::

    crossing_route: round_limit_flag_1         246.2 um (Metal1 0.0, Metal2 7.6, Metal3 166.0, Metal4 1.3, Metal5 71.4)
    crossing_route: round_limit_flag_2         269.9 um (Metal1 0.0, Metal2 135.8, Metal3 42.5, Metal4 91.6)
    crossing_route: round_limit_flag_3         319.6 um (Metal1 0.0, Metal2 144.2, Metal3 61.1, Metal4 70.1, Metal5 44.2)
    crossing_route: round_limit_flag_3       in the band on Metal2, Metal3, Metal4, Metal5, x 596.83 to 634.56, y 539.70 to 631.26 um (core)
    crossing_route: round_limit_flag_4         215.3 um (Metal1 0.0, Metal2 0.0, Metal3 28.5, Metal4 37.8, Metal5 149.0)
    crossing_route: round_limit_flag_5         206.6 um (Metal1 0.0, Metal2 0.4, Metal3 76.7, Metal4 0.8, Metal5 128.7)
    crossing_route: corridor  x 596.48 to 634.88 um, 79 tracks a vertical layer at 0.48 um, 99 nets cross the band, the chain's: round_limit_flag_3
    crossing_route: strip     x 1419.36 to 1459.68 um, 84 tracks a vertical layer at 0.48 um, 115 nets cross the band, the chain's: none

3 Sign-off
==========

``signoff run signoff/sma_1lane_revb.toml --record`` gave SIGNOFF PASS in 10 minutes, and wrote
rev B's rows of the record. Its last lines were:

::

    PASS  frozen       9 of 9 items passed, 85 s
    PASS  drc          3 of 3 items passed, 600 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: bench_event_cycles=2078 ... power_mw=23.351 period_ns=7.142 setup_slack_ns=0.44288 hold_slack_ns=0.092664
    SIGNOFF PASS sma_1lane_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's netlist proof pairs all 3,630 registers, the two spare flops with round_limit and
round_limit_sticky, and its RTL step leaves 66 of 3,630 registers' next states to random
cycles, as in the derivative. The race phase limit_raise was changed after this run so that a
broken copy that sets the flag in the middle of a pass fails it (section 4), and the run was
repeated with the new cases inside ``make l1b-signoff``: SIGNOFF PASS with the same figures.

The configuration's frozen table, run on the same change cut into the route stage's final layout
(``make l1b-layout-from-final l1b-frozen-from-final``), fails as the closure layout's start
requires:

::

    FAIL  frozen       7 of 9 items passed, 24 s
    placement: 57 changes: hold10881 (removed), hold10882 (removed), ... and 52 more
    base_layers: 314 changes: FILLER_0_1035 (sg13g2_fill_1 gone from 512.16 11.34 R0), ... and 309 more

4 Own checks
============

``make l1b-checks`` passed every step. Its figures are given in the following table.

=========================== ==================================================================
Check                       Result
=========================== ==================================================================
floorplan                   rev B's layout: 10 memories, no instance of g_lane[1]
utilization                 58.7%, 25,003 cells
four-state reset            RTL, synthesized and routed netlists pass
scan shift                  every chain, order and length as the derivative's chain report
spares                      the derivative's 261 groups, 17 spare cells in use
loop reserve                1.989 ns against 1.15 ns, on sign-off's slow-corner parasitics
clock crossings             951 tree nets of clk, 0 across a memory
spare flops on leaves       168 on 113 nets, none on a net without a register of the design
nets named as instances     0 of 23,886
clock gate enables          53 timed, worst setup +1.728 ns
captures                    the gated registers, and the two flops in 11 cases
XOR below Metal1            87 layers, 13,451,519 shapes, 0 layers differ
bench on broken copies      rev B passes resolver, races and core_reset; late, midpass,
                            noselect, clearfirst, ringclk and ringreset fail with their
                            expected first error
slack of the change         setup +2.416 ns into the flops, +1.603 ns through the trailer
                            select, +3.806 ns through the read select, +2.890 ns through the
                            crossing (slow); hold +0.166 ns worst, +0.954 ns through the
                            crossing (fast)
route of the crossing       every net of the chain routed, crossing the band in the corridor
proof, routed to RTL        EQUIVALENT, checked certificate, registers free, LANES = 1
=========================== ==================================================================

The broken copies failed first as follows (``make l1b-bench-broken``).

::

    l1b-bench late resolver: BENCH FAIL ... phase chain_rounds0: east word 3 of the phase: expected 850180004400 (trailer event 10 matches 3 ...), received 850180004000 (...)
    l1b-bench midpass races: BENCH FAIL ... phase limit_raise: event of group 6: 129 received words match none of its 2 outcomes; trailer f84000040400 ...
    l1b-bench noselect resolver: BENCH FAIL ... phase chain_rounds0: east word 0 of the phase: expected 050200fff000 (match ... stations 0), received 050200fff400 (match ... stations 1)
    l1b-bench clearfirst races: BENCH FAIL ... phase drain: coincidence missed: race 7 (limit_clear): the frames place the access at edge 5 or later and at edge 6 or earlier, and the trailer's count was aimed at edge 4
    l1b-bench ringclk resolver: BENCH FAIL ... phase counters: ring frame 85 byte 19: expected frame 1 data 43 (mask ff), received frame 1 data 03
    l1b-bench ringreset core_reset: BENCH FAIL ... phase limit_reset_after: ring frame 122 byte 19: expected frame 1 data 01 (mask ff), received frame 1 data 41

The midpass copy passed the first races case, whose ROUNDS write landed outside any pass that
the copy changes. The phase limit_raise now runs four events of 128 fibre segments whose passes
propose 128, 1 and 0, and the write reaches the resolver about 62 cycles into the first one's
130-cycle first pass. A sweep of the write's ring gap gave a failing copy from 213 to 230 ring
cycles and a passing one at 212 and 231, with rev B passing at every gap tried.

The bad inputs of the new checks were run (``make l1b-checks-bad``): the XOR of the change cut
into the final layout fails on Activ, GatPoly, Cont and the other base layers of the 57 closure
cells; the capture check on the derivative's netlist, whose spare flops keep D tied low, fails
only on the two flops' checks that expect a 1; the route report and the picture stop on the
closure layout, which has no such chain; and the slack report at a 4.0 ns clock fails through
the trailer select.

5 Before and after
==================

=============================== ==================== ====================
Figure                          sma_1lane            sma_1lane_revb
=============================== ==================== ====================
setup, slow                     +0.443 ns            +0.443 ns
hold, fast and slow             +0.093, +0.304       +0.093, +0.304
shift, recovery at rst_n, slow  +1.353 ns            +1.345 ns
loop slack                      1.989 ns             1.989 ns
clock gate enables, worst       +1.728 ns            +1.728 ns
crossing, setup slow, hold fast --                   +2.890, +0.954 ns
power, workload run             23.352 mW            23.351 mW
event interval                  2,078 cycles         2,078 cycles
static drop                     0.115%               0.115%
wire length                     1,525,339 um         1,527,843 um
spare cells in use              0                    17 (2 flops, 5 buffers, 4 NAND2,
                                                     1 NOR2, 2 inverters, 2 MUX2, 1 AOI21)
layers below Metal1             --                   identical to the closure layout
=============================== ==================== ====================

The worst setup endpoint is u_resolver.g_candidate[2].captured_word[38] from u_cand_ram2 in both,
and the worst hold endpoint u_resolver.u_fibres.held[27] from u_resolver.u_fibres.snapshot[90].
The shift recovery at u_resolver.trailer_flags[2] fell by 8 ps with the wires routed again
beside the reset tree. The derivative's figures are those of its sign-off in run R22.

6 Not checked
=============

The project's proof leaves registers free, so it proves the routed netlist against the RTL
without pairing the two flops by name; the pairing by spare name is sign-off's. The core
reset's clear of the two flops is not scan-captured, and shows only in the core_reset run. The
midpass copy's failure rests on the timing of one ring write (section 4). Rev B's power windows,
fill and density were not run, and its densities and global-route overflow are the derivative's,
since its placement is.
