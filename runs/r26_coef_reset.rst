.. ----------------------------------------------------------------
.. r26_coef_reset.rst: run R26, the coefficient-reset change on every design
.. ----------------------------------------------------------------

=================================================================
R26 Coefficient memory controls at a core reset: ECO and sign-off
=================================================================

1 Cause
=======

In every released design the core reset cleared coef_grant and the lane valids (window),
coef_write (registers) and, from rev C on, each lane's held_valid asynchronously. These drive
each coefficient memory's enable, write and address select (``enable = pair_valid | coef_grant``,
``write = coef_grant & coef_write``, ``address = coef_grant ? coef_bin : bin``). A reset that
reaches them inside the memory's setup or hold window at the clk edge ending a coefficient
write's grant cycle moves enable, write and address together, so bin 42's word may land in the
bin that the pairs were reading, or in a mix of both addresses, in one lane's copy only. The
frame reports error, the controller writes bin 42 again, and the other bin stays wrong until
the table is written again. Memories are never reset, so the fault outlives the reset. RTL
simulation cannot show it, since the memory models carry no timing checks, but the pins moving
between clk edges can be seen: the new bench shows it on the released RTL (section 3).

2 Change
========

.. image:: sma_coef_reset_layout.png
   :alt: the spare cells of the coefficient-reset change on rev A's layout and their wires
   :width: 480

The registers are now cleared at the first clk edge of a core reset (specification, section 24):
``eco/coef_reset.patch`` for rev A, rev B and the grade, ``eco/coef_reset_revc.patch`` for rev C,
rev D, the derivative and its rev B, each applied to a copy of the design's patched sources in
``build/coef/<design>``. ``eco/coef_reset.tcl`` cuts the same change into each signed-off
database in the flow's ECO stage: it traces the memories' control pins to their registers and,
for each one with a live reset, puts a spare NAND2 and inverter before its D input and moves its
reset pin onto a tie-high net. The picture shows rev A's 8 spare cells and their 8 new nets
(265 um, ``make coef-picture``). Rev A's log reads as follows.

::

    coef_reset: 2 memories, 16 registers in the cone, 4 cleared from _1733_
    coef_reset: u_regs.coef_write$_DFFE_PP0P_        group  159 at   12.8 um, tie net1161 at   7.6 um
    coef_reset: u_window.coef_grant$_DFF_PP0_        group  134 at   22.5 um, tie net1281 at   8.1 um
    coef_reset: u_window.lane_valid[0]$_DFF_PP0_     group  119 at    9.1 um, tie net1176 at  10.8 um
    coef_reset: u_window.lane_valid[1]$_DFF_PP0_     group  120 at   55.0 um, tie net1176 at   9.4 um
    coef_reset: 4 registers cleared at a clk edge, 8 spares used
    eco final_coef: 0 cells added
    eco final_coef: 0 cells removed
    eco final_coef: 0 cells moved
    eco final_coef: 0 cells resized
    eco final_coef: 22 nets routed again
    eco final_coef: detailed route left 0 violations, 0 antenna violations

Rev C's cone holds 30 registers, of which 6 are cleared (both lanes' held_valid as well), and the
one-lane designs' 22, of which 4. Every ECO stage ended with 0 cells added, removed, moved or
resized and 0 route and antenna violations, in 3 s or less. The layouts that the stages start
from are those of release 1.5 (DEF sha256 33bb60d8... rev A, f63d3a71... rev B, 7c9d37a5...
grade, f8d45d6f... rev C, 1d964018... rev D, b27e150e... derivative, 753beb25... its rev B). The
changed DEFs are 2b1b2887..., cf3007b7..., 47ef17b9..., e9c10677..., 2b49a3ea..., 356c1827...
and eeeb36f0... in the same order.

The first CI run of the change failed at coef-cone-l1: the cone check's LEF list was set below
the rules that named it, so the check ran with no LEF views and stopped with its usage (exit 2).
The rules now expand the list when they run (commit 28f83c1).

3 Tests
=======

The bench of the change (``tests/coef_reset``) lets rst_n fall 1, 2, 3.5, 5 and 6 ns after a clk
edge in the grant cycle of a coefficient write, while a pair is read, and, from rev C on, while a
pair reuses its lane's held word. ``make coef-tests`` passed on all seven changed sources, 10
runs each on rev A's family (the held-word case does not apply there) and 15 on rev C's. ``make
coef-tests-bad`` failed as it must on the released RTL (10 of 10 runs, a control pin changed
between edges), on the derivative's sources before the change (10 of 15) and on rev C's changed
sources with held_valid cleared asynchronously again (the held-word case fails). A typical line
on the released RTL is

::

    FAIL case 1 fall 1.000 ns (change between edges): ... lane 0 enable 1 write 1 address 42 -> enable 0 write 0 address 12, lane 1 ...

The cone check (``make coef-cone``) passed on all seven changed routed netlists and failed on the
derivative's and its rev B's layouts before the change with 4 live reset pins each. A review of
the change worked through the reset cases cycle by cycle (design review, section 10). It found
that a coefficient write whose grant cycle the reset falls in now completes, while its frame
reports error (STATUS 0x03 at all five fall points on rev C), which the documents now state, and
that the held-word case was never seen to fail, which the third failing input now shows.

4 Sign-off
==========

Each configuration signs off the changed layout and sources with a frozen table against the
layout it starts from. The seven runs ran one after the other with ``--record``, and all gave
SIGNOFF PASS (30 passed each, record not applicable since it was written). The main figures are
given in the following table, with those of release 1.5 in brackets where they differ.

=============== ===================== ===================== ========== ========== ========= =======
Design          Setup, slow           Hold, fast and slow   Shift      Power      Frozen    Nets
                                                                                            rerouted
=============== ===================== ===================== ========== ========== ========= =======
rev A           +0.755 ns             +0.102, +0.229 ns     +1.937 ns  38.34 mW   9 of 9    23
rev B           +0.755 ns             +0.102, +0.229 ns     +1.937 ns  38.34 mW   9 of 9    59
160 MHz grade   +0.038 ns             +0.049, +0.141 ns     +1.190 ns  45.42 mW   9 of 9    24
                                                                       (45.41)
rev C           +0.838 ns             +0.074 (+0.073),      +1.678 ns  28.11 mW   9 of 9    36
                                      +0.250 ns
rev D           +0.838 ns             +0.073, +0.250 ns     +1.633 ns  28.11 mW   9 of 9    148
one lane        +0.448 ns (+0.443)    +0.093, +0.304 ns     +1.353 ns  23.35 mW   9 of 9    75
one lane rev B  +0.448 ns (+0.443)    +0.093, +0.304 ns     +1.343 ns  23.35 mW   9 of 9    142
                                                            (+1.345)
=============== ===================== ===================== ========== ========== ========= =======

The worst func-mode endpoints are those of release 1.5. In shift mode the worst setup
endpoint of every design is now u_regs.coef_write's D input through the spare NAND2 and inverter
(5.527 ns rev A, 4.263 ns grade, 5.454 ns rev C, 5.445 ns derivative), which stays far above the
recovery checks that set the shift figure. The frozen table of every design shows 0 cells
added, removed, moved or resized. Rev B's,
rev D's and the derivative's rev B's nets rerouted count both of their changes against their
start. The record moved in each design's excepted endpoints, 8 fewer in rev A's family and the
one-lane designs and 12 fewer in rev C's, since the cleared registers' reset pins are tied and
leave the reset bound, and in the synthesized cell counts of the changed sources; the recorded
figures are committed in ``signoff.csv``. Sign-off's comparison of the routed netlist with the
RTL still rests on random cycles for 68 to 143 compare points of each design, as before.

Every own check passed after its design's sign-off: ``make -k check-floorplan utilization-final
checks check-revb check-loop reva-equiv`` for rev A and ``checks-revb``, ``g160-checks``,
``revc-checks``, ``revd-checks``, ``l1-checks`` and ``l1b-checks``, which read the changed
layouts, netlists and sources. The project's proof gave EQUIVALENT for all seven changed
netlists against the changed RTL, the loop reserves are unchanged (1.388, 1.388, 1.128, 1.507,
1.502, 1.989 and 1.989 ns), and the XORs of rev B, rev D and the derivative's rev B below Metal1
against the layouts they start from are empty. ``make handoff`` built and checked the views of
all seven from the changed layouts (2.8, 2.9, 3.0, 3.6, 3.6, 3.0 and 3.0 ps at most against the
block), and ``make handoff-bad`` refused every broken input.

5 Not run
=========

The power windows, fill and density of the changed layouts were not run. The own XOR check was
not run for rev A, the grade, rev C and the derivative against their own start layouts;
sign-off's frozen table holds their base layers. The bench of the change runs on RTL only, with
the memory models' lack of timing checks, so it shows pins moving between edges and not a
corrupted word.
