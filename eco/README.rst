.. ----------------------------------------------------------------
.. README.rst: ECO source patches and how make applies them
.. ----------------------------------------------------------------

==========================================
Ushuaia-SMA ECO sources
==========================================

1 Patch
=======

Rev B changes two functions of rev A, as the specification gives them in section 15.2: the
tie-break on equal chi-square in the ownership compare, and the sticky window-overflow bit
(STATUS bit 1, trailer bit 19). Rev A's RTL, model, testbench and cases stay as they are, so
that make rebuilds rev A's database, and eco/revb.patch holds everything that rev B changes in
them. Every rev A register keeps its name. The files of the patch are listed in the following
table.

============================ ===================================================================
File                         Change
============================ ===================================================================
rtl/sma_resolver_compare.sv  the select takes tie_win in place of index_lower
rtl/sma_resolver.sv          input overflow_clear, the sticky register's input and trailer bit 19
rtl/sma_regs.sv              output overflow_clear, a write of 1 to STATUS bit 1
rtl/sma.sv                   overflow_clear from the registers to the resolver
model/sma_model.py           a revision argument, with rev B's tie-break and sticky bit
model/gen_cases.py           the model's revision and the phases that a revision adds to a case
model/gen_cases_revb.py      rev B's directed phases, and the generator of rev B's cases
model/test_model.py          unit tests of the rev B model
============================ ===================================================================

The logic that rev B adds is small enough for the spare gates next to the compare and the
registers. It is given in terms of rev A's nets in the following table.

===================== ==========================================================================
Net                   Function
===================== ==========================================================================
tie_win               compare_stations > entry_stations, or compare_stations == entry_stations
                      and index_lower
select_proposal       entry_empty or chi_lower or (chi_equal and tie_win)
overflow_clear        write_status and access_data[1]
overflow_sticky_next  (state is STATE_TRAILER and the event's WINDOW_OVERFLOW flag), or
                      (overflow_sticky_register and not overflow_clear)
===================== ==========================================================================

overflow_sticky_next feeds both the register and trailer bit 19. The set is asserted in every
cycle in which the trailer waits for the output buffer, so a clear in any such cycle leaves the
bit set, and the trailer carries the value that the register takes at the edge that accepts it.
A ring read returns the register, so a read in the cycle of a set returns the value from before.

2 Make target
=============

``make revb-src`` builds rev B's sources in build/revb/ in the following steps:

1. rtl/, tb/, model/ and tests/ of the checkout are copied to build/revb/src/.
2. eco/revb.patch is applied with ``patch -p1`` and no fuzz, after a dry run. A hunk that does
   not apply stops the target with the patch's messages, and nothing is left behind.
3. model/gen_cases_revb.py of the copy writes rev B's cases into build/revb/src/tests/cases/.
4. build/revb/design.json is design.json with the RTL, testbench, model and case folder taken
   from build/revb/src/. Each bench run names its case file there, because the bench runs from
   the project's root.

A stamp of the inputs' checksums (build/revb/inputs.sha256) decides whether the target is
redone, so a changed date alone redoes nothing.

3 Bench
=======

Rev B's bench has the same runs as rev A's, with cases from the rev B model, so every rev A
case is checked against rev B's behaviour. The bench takes twelve runs at most, so rev B's
directed phases are added to the end of two of them rather than run apart. The phases are listed in the following
table.

======== ================================ ======================================================
Run      Phase                            Case
======== ================================ ======================================================
resolver first_round                      equal chi-square in round 1, every pair of holder and
                                          proposer stations, holder from the last and older
                                          bypass registers and from the memory
resolver second_round                     holder of higher index from the memory in round 2
resolver second_round_bypass              round 2 ties through both bypass registers
resolver displaced_holder_bypass          holder of higher index through both bypass registers
resolver three_equal                      three fibre segments with equal chi-square on two
                                          upstream segments, with stations
resolver dense_rounds0 to 3               random events with mostly equal chi-square, under
                                          every ROUNDS value, with back-pressure
window   set, clear                       set by an event's overflow, carried by later
                                          trailers, kept by writes to other bits, cleared by 1
window   s5                               event N waits at the stalled east port while event
                                          N + 1 overflows: N's trailer does not carry it
window   clear_during_set                 a clear and a read while the overflowing trailer
                                          waits, in cycles of the set
window   sweep0 to 35                     the end of the east stall moved across the cycle of
                                          a clear, three times for each stall length
window   before_reset to core_reset       a core reset clears the bit
======== ================================ ======================================================

4 ECO script
============

``eco/revb.tcl`` is sourced by the flow's ECO stage (``make revb-layout``) on rev A's final
routed database, and writes rev B's database, DEF, netlist and GDS beside it as
``build/flow/sma_revb.*``. It finds every net that it taps by name or by its structure around
named registers and kept nets, and stops if one is not found exactly once. It then takes the
nearest free spare of each type, connects its inputs, gives its output a new net and moves the
named loads onto it. The mapping is given in the specification, section 15.5. The sticky bit's
next value is formed twice, beside the register in B1 and beside the trailer's bit 19 in B3, and
the signal that crosses between them is carried by spare buffers along the east routing strip.
No cell is added, moved or resized, and fill stays where it is. The stage routes every net whose
pins changed, extracts the routes at the corners' wire values and reports the spares used, the
length of every new net and the ownership loop's slack before and after.

5 Coefficient-reset change
==========================

Every design carries a second metal-only change, which clears the registers that drive the
coefficient memories' enable, write and address at a clk edge of the core reset (specification,
section 24). ``eco/coef_reset.patch`` applies to rev A's RTL and to the copies of rev B and the
160 MHz grade, and ``eco/coef_reset_revc.patch`` to the copies of rev C, rev D, the derivative
and its rev B, which also clear each lane's held flag. The targets of ``eco/coef_reset.mk`` are
given in the following table, where D is one of reva, revb, g160, revc, revd, l1 and l1b.

====================== ===========================================================================
Target                 Result
====================== ===========================================================================
coef-src-D             the design's patched copy (rev A's checkout for reva) copied to
                       build/coef/D/src with the change's patch applied exactly after a dry run,
                       and build/coef/D/design.json naming the copy
coef-synth-D           synthesis of the changed sources, as the design's own, for sign-off's
                       equivalence and the project's proof
coef-layout-D          the flow's ECO stage with ``eco/coef_reset.tcl`` on the design's signed-off
                       database, written beside it as sma_<input>_coef.*
coef-cone-D            the cone check of the changed routed netlist
coef-tests             the bench of the change on the seven changed sources
====================== ===========================================================================

The script traces each coefficient memory's control pins to the registers that drive them,
stops unless every register with a live reset pin hangs on the one core reset net, and for each
one moves its D input behind a spare NAND2 and inverter that take the register's reset leaf, and
its reset pin onto the nearest tie-high net of a register without reset. No cell is added,
moved or resized.
