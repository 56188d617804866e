.. ----------------------------------------------------------------
.. r22_release_1_4.rst: run R22, release 1.4 from a fresh clone
.. ----------------------------------------------------------------

==========================================
R22 Release 1.4
==========================================

1 Run
=====

A fresh clone of commit d3efbcf, beside the locked limits, was built with ``make signoff`` and
then ``make handoff``, with no earlier build. Sign-off took 4,880 s and the hand-off 627 s, and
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
   revd-signoff: rev D signed off, own checks passed
   SIGNOFF PASS sma_1lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   l1-signoff: the derivative signed off, own checks passed
   signoff: every design signed off, own checks passed
   handoff reva: PASS
   handoff revb: PASS
   handoff sma_160: PASS
   handoff sma_revc: PASS
   handoff sma_revd: PASS
   handoff sma_1lane: PASS

The derivative's figures matched those recorded in run R21, so its record check passed, and
``signoff run signoff/sma_1lane.toml --release`` on the same clone gave SIGNOFF PASS with 30
checks passed. Its views agree with the block within 3.0 ps in both modes at every corner, and
rev D's within 3.6 ps. The layouts that the clone built have the DEF digests given in the
following table.

========= ==================== ===============================
Design    DEF SHA-256          Same as
========= ==================== ===============================
rev A     33bb60d88def41d6...  releases 1.0.1 to 1.3
rev B     f63d3a7130857adb...  releases 1.0.1 to 1.3
grade     7c9d37a5699142a6...  releases 1.1 to 1.3
rev C     f8d45d6f9757ee64...  releases 1.2 and 1.3
rev D     1d964018d2f01281...  release 1.3
one lane  b27e150e1b5dffea...  run R21
========= ==================== ===============================

Sign-off's RTL check of the derivative left 69 of 13,514 compare points to random cycles in
this run, against 66 in run R21 on the same layout, so that figure varies from run to run.

2 Not run
=========

The fill and density runs (``make fill``, ``make density``) were not run in this release, and
the derivative's power windows were run in run R21 only. The commits after d3efbcf change
documents, the pending list and ``tools/README.rst`` only.
