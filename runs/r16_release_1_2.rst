.. ----------------------------------------------------------------
.. r16_release_1_2.rst: run R16, release 1.2 from a fresh clone
.. ----------------------------------------------------------------

==========================================
R16 Release 1.2
==========================================

1 Run
=====

A fresh clone of commit 40f5163, beside the locked limits, was built with ``make signoff`` and
then ``make handoff``, with no earlier build. The two took 2,120 s together, and both exited 0.
The sign-off verdicts are given below.

.. code-block:: text

   SIGNOFF PASS sma: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sma_revb: 31 passed; not applicable: rebuilt, levels, faults
   signoff-140: rev A and rev B signed off, own checks passed
   SIGNOFF PASS sma_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   g160-signoff: the 160 MHz grade signed off, own checks passed
   SIGNOFF PASS sma_revc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   revc-signoff: rev C signed off, own checks passed
   signoff: every design signed off, own checks passed
   handoff reva: PASS
   handoff revb: PASS
   handoff sma_160: PASS
   handoff sma_revc: PASS

Rev C's figures matched those recorded in run R15, so its record check passed, and
``signoff run signoff/sma_revc.toml --release`` on the same clone, with nothing open for rev C's
checks, gave SIGNOFF PASS with 30 checks passed. The layouts that
the clone built have the DEF digests given in the following table.

========= ==================== ===========================
Design    DEF SHA-256          Same as
========= ==================== ===========================
rev A     33bb60d88def41d6...  release 1.0.1 and 1.1
rev B     f63d3a7130857adb...  release 1.0.1 and 1.1
sma_160   7c9d37a5699142a6...  release 1.1
sma_revc  f8d45d6f9757ee64...  run R15
========= ==================== ===========================

2 Rev C against rev B
=====================

Rev C changes the RTL of the lanes, the resolver's fibre state, the register unit, the sort and
the window (specification, section 20), the layout settings, the clock tree and the spare flops'
leaves. Its figures against rev B's are given in the following table.

=============================================== ================ ================
Figure                                          Rev B            Rev C
=============================================== ================ ================
power on the workload run, typical corner       38.344 mW        28.110 mW
power at one worst-case event every 20 us       36.41 mW         25.80 mW
power with the core idle                        25.753 mW        16.009 mW
power over back-to-back worst-case events       53.277 mW        41.308 mW
coefficient memories' enabled cycles, each      10,943           510
setup, hold fast, hold slow                     +0.755, +0.102,  +0.838, +0.073,
                                                +0.229 ns        +0.250 ns
shift setup                                     +1.937 ns        +1.678 ns
cells, area                                     29,975, 510,610  29,435, 531,735
utilization                                     56.7%            59.0%
clock gates                                     24               55
clk tree nets across a memory, spread           38, 0.369 ns     0, 0.162 ns
global-route overflow                           36 tracks        0 tracks
static drop                                     0.17%            0.24%
coverage, lines and branches                    99.5%, 98.4%     99.5%, 98.5%
mutants, all and control                        30/30, 20/20     30/30, 20/20
event interval                                  1,084 cycles     1,084 cycles
hand-off views against the block                2.8 ps           3.5 ps
=============================================== ================ ================

Rev B's figures come from run R09 and, for power, run R13. Rev C's power is over the same run,
with rev C's cases, whose workload case is rev B's byte for byte.

3 Continuous integration
========================

CI passed 18 of 18 steps on commit 40f5163 from a fresh clone with an empty HOME in 174 s,
beside the release run, and on commit cc36d5b, which adds a report target and documents, in
142 s alone. The bad inputs of the checks added for rev C were run again on the
working build and each failed as it must: ``check-net-names-bad``, ``check-spare-leaves-bad``,
``revc-check-lane-bad``, ``revc-check-sort-bad``, ``revc-check-capture-bad``,
``power-groups-bad`` and ``power-sim-bad``, and ``revc-bench-broken`` ran in rev C's own checks
of the release run.

4 Not checked
=============

The fill and density runs of integration notes section 10 were not repeated for rev C, and no
filled copy of its GDS was made. Rev C's power is the sign-off command's figure without glitch
power, and its fast-corner figure is an estimate with the typical run's activity.
