.. ----------------------------------------------------------------
.. r27_release_1_6.rst: run R27, release 1.6 from a fresh clone
.. ----------------------------------------------------------------

=========================
R27 Release 1.6
=========================

1 Run
=====

A fresh clone of commit 968388d beside the lock ran ``make signoff`` and then ``make handoff``,
which build every design from its committed files: the layouts of release 1.5, the
coefficient-reset change on each, the seven sign-off runs and every own check, and the views.
``make signoff`` took 110 min 29 s and exited 0 (``signoff: every design signed off, own checks
passed``), and ``make handoff`` took 2 min 52 s and exited 0, with hand-off PASS for all seven.

The first start of this run, on commit 0c329ed, was stopped after rev A's and rev B's sign-off:
its rev A own checks failed on the four-state reset of the RTL (``xprop rtl: 0 RTL files``),
because signoff-140 expanded the changed RTL's file list with its whole recipe, before
``coef-src-reva`` had built the sources. The checks now run through ``reva-checks``, which reads
the list when it runs (commit 968388d), and the run was started again from a new clone.

2 Results
=========

The sign-off command's verdicts are given in the following table, each with the record compared
against ``signoff.csv`` of run R26.

=============== ============================================ ======================
Design          Verdict                                      Layout DEF (sha256)
=============== ============================================ ======================
rev A           SIGNOFF PASS, 31 passed                      2b1b2887...
rev B           SIGNOFF PASS, 31 passed                      cf3007b7...
160 MHz grade   SIGNOFF PASS, 31 passed                      47ef17b9...
rev C           SIGNOFF PASS, 31 passed                      e9c10677...
rev D           SIGNOFF PASS, 31 passed                      2b49a3ea...
one lane        SIGNOFF PASS, 31 passed                      356c1827...
one lane rev B  SIGNOFF PASS, 31 passed                              eeeb36f0...
=============== ============================================ ======================

Every changed layout is identical to run R26's, and the layouts that the change starts from are
identical to release 1.5's (33bb60d8... rev A, f63d3a71... rev B, 7c9d37a5... grade,
f8d45d6f... rev C, 1d964018... rev D, b27e150e... derivative, 753beb25... its rev B).
Every own check of every design passed, and ``coef-checks`` ran last: the bench of the change
passed on all seven changed sources and failed on its three failing inputs, and the cone check
passed on all seven changed routed netlists and failed on the two layouts before the change.
``make handoff`` built the views of all seven from the changed layouts, and each passed its
checks against the block in both modes at every corner.
