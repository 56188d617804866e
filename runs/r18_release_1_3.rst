.. ----------------------------------------------------------------
.. r18_release_1_3.rst: run R18, release 1.3 from a fresh clone
.. ----------------------------------------------------------------

==========================================
R18 Release 1.3
==========================================

1 Run
=====

A fresh clone of commit 3e5fd3a, beside the locked limits, was built with ``make signoff`` and
then ``make handoff``, with no earlier build. Sign-off took 2,355 s and the hand-off 249 s, 2,604
s together, and both exited 0. The sign-off verdicts are given below.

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
   signoff: every design signed off, own checks passed
   handoff reva: PASS
   handoff revb: PASS
   handoff sma_160: PASS
   handoff sma_revc: PASS
   handoff sma_revd: PASS

Rev D's figures matched those recorded in run R17 (28.113 mW, setup +0.838 ns, hold +0.073 ns),
so its record check passed, and ``signoff run signoff/sma_revd.toml --release`` on the same
clone gave SIGNOFF PASS with 31 checks passed. Every revision's abstract has the same 192 pins
and 232 shapes as rev A's. The layouts that the clone built have the DEF digests given in the
following table.

========= ==================== ===============================
Design    DEF SHA-256          Same as
========= ==================== ===============================
rev A     33bb60d88def41d6...  releases 1.0.1, 1.1 and 1.2
rev B     f63d3a7130857adb...  releases 1.0.1, 1.1 and 1.2
grade     7c9d37a5699142a6...  releases 1.1 and 1.2
rev C     f8d45d6f9757ee64...  release 1.2
rev D     1d964018d2f01281...  run R17
========= ==================== ===============================

2 Not run
=========

The fill and density runs (``make fill``, ``make density``) and the power windows were not run
in this release, and the later commits after 3e5fd3a change documents only.
