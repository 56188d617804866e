.. ----------------------------------------------------------------
.. r24_release_1_5.rst: run R24, release 1.5 from a fresh clone
.. ----------------------------------------------------------------

==========================================
R24 Release 1.5
==========================================

1 Run
=====

A fresh clone of commit b23745e, beside the locked limits, was built with ``make signoff`` and
then ``make handoff``, with no earlier build. Sign-off took 5,733 s and the hand-off 585 s, and
both exited 0. The sign-off verdicts are given below.

.. code-block:: text

   SIGNOFF PASS sma: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sma_revb: 31 passed; not applicable: rebuilt, levels, faults
   signoff-140: rev A and rev B signed off, own checks passed
   SIGNOFF PASS sma_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   g160-signoff: the 160 MHz grade signed off, own checks passed
   SIGNOFF PASS sma_revc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   revc-signoff: rev C signed off, own checks passed
   SIGNOFF PASS sma_revd: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sma_1lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sma_1lane_revb: 31 passed; not applicable: rebuilt, levels, faults
   l1b-bench-broken: rev B passed, and every broken copy failed as it must
   l1b-check-xor-bad: the XOR failed on the layout from the final stage, as it must
   l1b-signoff: the derivative's rev B signed off, own checks passed
   signoff: every design signed off, own checks passed
   handoff reva: PASS
   handoff revb: PASS
   handoff sma_160: PASS
   handoff sma_revc: PASS
   handoff sma_revd: PASS
   handoff sma_1lane: PASS
   handoff sma_1lane_revb: PASS

Rev B of the derivative matched the figures recorded in run R23, so its record check passed,
and ``signoff run signoff/sma_1lane_revb.toml --release`` on the same clone gave SIGNOFF PASS
with 31 checks passed. Its views agree with the block within 2.9 ps in both modes at every
corner, the derivative's within 3.0 ps, and its abstract has the derivative's 192 pins and 231
shapes with 0 differences. The layouts that the clone built have the DEF digests given in the
following table.

============== ==================== ===============================
Design         DEF SHA-256          Same as
============== ==================== ===============================
rev A          33bb60d88def41d6...  releases 1.0.1 to 1.4
rev B          f63d3a7130857adb...  releases 1.0.1 to 1.4
grade          7c9d37a5699142a6...  releases 1.1 to 1.4
rev C          f8d45d6f9757ee64...  releases 1.2 to 1.4
rev D          1d964018d2f01281...  releases 1.3 and 1.4
one lane       b27e150e1b5dffea...  release 1.4
one lane rev B 753beb2520c8fce6...  run R23
============== ==================== ===============================

Sign-off's RTL check of rev B left 66 of 3,630 registers' next states to random cycles, with 0
differences in 64 random runs of 20,000 cycles. ``make ci`` through ``.ci/run``, on a fresh
clone of the same commit with an empty HOME, passed its 30 steps in 8 min 12 s.

2 Not run
=========

The fill and density runs (``make fill``, ``make density``) were not run in this release, and
no power window was run for rev B of the derivative. The commits after b23745e change
documents only.
