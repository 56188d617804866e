.. ----------------------------------------------------------------
.. r14_revc_first_layout.rst: run R14, rev C's RTL and first layout
.. ----------------------------------------------------------------

==========================================
R14 Rev C: RTL and first layout
==========================================

1 RTL and bench
===============

Rev C's patch holds the coefficient word of the last bin in each lane and gates the clocks of
data registers in the lanes, the resolver's fibre state, the registers' unit, the sort and the
window's list captures (specification, sections 20.4 and 20.5). On its first run the locked
bench failed 7 of 16 runs: CUT, WINDOW and ROUNDS read 0 after reset, so every pair was cut. The
registers have an asynchronous reset behind a gate that stayed closed during the reset, and the
bench's reset starts at time 0, so a simulation saw no reset edge. The gates of registers with
a reset are now open during the reset as well, and the bench passed 16 of 16 runs on the RTL,
with an event interval of 1,084 cycles, as rev B.

Rev C's case files, written by its copied model, are rev B's byte for byte: all 14 have the same
SHA-256 in build/revb/src/tests/cases and build/sma_revc/src/tests/cases, the workload case
f56f9d723dae8fe9... (6,893 lines) among them.

2 Layout and sign-off
=====================

The first layout used the grade's settings, without its loop reserve, at 7.142 ns (DEF sha256
3a97c9a40cdbbf44...). Its figures are given in the following table.

=============================================== ====================================
Figure                                          First layout
=============================================== ====================================
cells, area (fill and memories left out)        29,777, 531,821 um2
spares                                          253 groups, 7.5%, 45.3 um reach
global-route overflow                           15 tracks
flow's clock balance spread                     0.178 ns
setup WNS, flow, slow corner                    +0.391 ns
hold WNS, flow, fast corner                     +0.055 ns
=============================================== ====================================

The whole sign-off ran on it and passed 29 checks, with setup +0.549 ns and hold +0.085 ns. It
failed only the record check, because runs/signoff.csv had no row for sma_revc yet:

.. code-block:: text

   PASS  power        4 of 4 items passed, 135 s
   PASS  drc          3 of 3 items passed, 442 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sma_revc: run once with --record, and commit it
   figures: bench_event_cycles=1084 ... power_mw=27.84 period_ns=7.142 setup_slack_ns=0.5488 hold_slack_ns=0.085284

3 Power
=======

The power on the workload run and on the windows of run R13, on the same layout, is given in the
following table, in mW. The average is taken at one worst-case event every 20 us.

==================== ======== ======= ======= ========= ===== ========== ============= ======
Run                  Window   Rev B   Rev C   internal  clock sequential combinational macro
==================== ======== ======= ======= ========= ===== ========== ============= ======
sma_revc             whole    38.344  27.840  21.972    8.009 11.590     3.107         5.134
power-revc-idle      idle     25.753  15.794  12.922    6.338 8.709      0.245         0.502
power-revc-steady    steady   53.277  40.981  31.903    9.785 15.281     6.152         9.763
average              20 us    36.41   25.54
==================== ======== ======= ======= ========= ===== ========== ============= ======

The power by unit (``make power-groups DIR=build/signoff/revc-power``) fell most in the lanes
(3.045 to 2.116 mW each), the coefficient memories (4.682 to 0.292 mW), the resolver (4.734 to
2.651 mW) and the registers' unit (1.082 to 0.144 mW). The clock tree rose from 7.296 to 7.868
mW: the grade's tree in channels, with its sg13g2_buf_16 pads and trunk, draws 1.0 mW less than
rev B's while the core is idle, where its gated branches stop, and 2.2 mW more over events. K0
and K1 were enabled in 510 cycles each, against 10,943 and 10,938 in rev B.

The planning estimates and the measurement are compared in the specification, section 20.3.
The held word saved 4.39 mW (planned 4.4), the clock gates 6.21 mW (planned 2), sizing was not
tried (planned 1), and the tree cost 0.66 mW more (planned 0.5 less).

4 Continuous integration
========================

With rev C's bench, placement, early sign-off, floorplan targets and a third proof, CI passed 18
of 18 steps from a fresh clone of commit acc941d with an empty HOME in 163 s.

5 Not met or not checked
========================

The global route overflowed by 15 tracks, against the aim of none. The loop reserve was not yet
checked against rev C's 1.15 ns, and the densities of A1 to A3 and B1, the spare flops' leaves
and the net names were not yet checked. Run R15 takes these up.
