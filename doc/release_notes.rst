.. ----------------------------------------------------------------
.. release_notes.rst: releases of the block and their figures
.. ----------------------------------------------------------------

==========================================
Ushuaia-SMA release notes
==========================================

1 Releases
==========

Ushuaia-SMA is released as a set of designs of the segment-match arbiter that share rev A's
function and ports, each with the changes of its own revision. A release keeps every layout of
the release before it and adds a design or corrects what the chip top reads. Every design is
signed off by the machine's sign-off command against its locked limits and checked by the
project's own checks, and each release is built by a release run from a fresh clone with
``make signoff`` and ``make handoff``. The releases are given in the following table, with the
run that signed off the design that each added, the release run and the commit of that run's
clone.

======= ================================================== ============ =========== =======
Release Added                                              Sign-off run Release run Commit
======= ================================================== ============ =========== =======
1.0     rev A (sma) and rev B (sma_revb)                   R08          R08         833a8b5
1.0.1   corrected hand-off views, closed test gaps         R09          R09         a9ee909
1.1     160 MHz grade (sma_160)                            R12          R12         8181ef6
1.2     rev C (sma_revc)                                   R15          R16         40f5163
1.3     rev D (sma_revd)                                   R17          R18         3e5fd3a
1.4     one-lane derivative (sma_1lane)                    R21          R22         d3efbcf
1.5     rev B of the one-lane derivative (sma_1lane_revb)  R23          R24         b23745e
1.6     coefficient-reset change in every design           R26          R27         968388d
======= ================================================== ============ =========== =======

Every figure names the run that made it. The power figures are estimates, because they come
from a workload run without cell delays.

2 Release 1.0
=============

2.1 Content
-----------

Release 1.0 holds both revisions of the block, signed off at the specification's targets. Its
figures come from commit 833a8b5. Rev A's layout is final: it is the database that rev B is cut
into, built by the flow of commit 833a8b5 from the RTL frozen at commit 8341624 with one fix
(commit f1e82f0). Rev B changes the tie-break on equal chi-square and adds the sticky
window-overflow bit (STATUS bit 1, trailer bit 19) by rewiring 14 spare cells of rev A's routed
layout, with no cell added, moved or resized (specification, section 15). Its RTL, model,
testbench and cases are rev A's with ``eco/revb.patch`` applied. The ECO stage routed 37 nets
again with no violation and no antenna violation.

2.2 Sign-off
------------

``make signoff`` builds rev A to GDS, cuts rev B into it, signs both off against the same locked
limits and runs the project's own checks on both. In run R08 it gave SIGNOFF PASS for both from
a fresh clone of commit 833a8b5, in 47 min 26 s. The layer XOR of the two layouts found no
difference on the 87 drawn layers below Metal1, rev B was proved equivalent to its patched RTL,
and every own check passed, the loop reserve with 1.388 ns in both. ``signoff run --release``
also gave SIGNOFF PASS for both. The main figures of run R08 are given in the following table.

=========================================== ======================= =======================
Figure                                      Rev A                   Rev B
=========================================== ======================= =======================
setup slack, slow corner, func              +0.755 ns               +0.755 ns
setup slack, slow corner, shift             +1.937 ns               +1.937 ns
hold slack, fast and slow corners           +0.102 ns, +0.229 ns    +0.102 ns, +0.229 ns
clock skew and latency, clk (sign-off)      0.349 ns, 1.373 ns      0.349 ns, 1.373 ns
static drop                                 0.17%                   0.17%
power at the workload, typical              38.34 mW                38.34 mW
placed cells, cell area                     29,975, 510,610 um2     29,975, 510,610 um2
die area                                    1,644,565 um2           1,644,565 um2
DRC markers, LVS                            0, clean                0, clean
coverage, lines and branches                99.5%, 98.4%            99.5%, 98.4%
mutants caught, all and control             29 of 30, 20 of 20      30 of 30, 20 of 20
cells added, removed, moved, resized        --                      0, 0, 0, 0
nets routed again                           --                      37
=========================================== ======================= =======================

2.3 Open at release
-------------------

``make handoff`` built both revisions' views for the chip top, but the comparison of the views
with the block failed at the slow corner on the hold at up_valid (view 0.640 ns, block 0.601 ns,
over the 20 ps tolerance). The scan capture of rev B's sticky register was not tested, and metal
density after fill was not checked. Release 1.0.1 closed all three.

3 Release 1.0.1
===============

3.1 Content
-----------

Release 1.0.1 holds both revisions of the block, signed off at the specification's targets,
with the layouts of release 1.0 (commit 833a8b5) unchanged. It corrects the hand-off views,
which now agree with the block in both modes at every corner, adds views of the shift mode, and
closes test gaps in the race runs and in rev B's scan capture. It also states the parasitics'
provenance, the equivalence as run for both revisions and the clock tree's skew, and adds the
block's fill on a copy of the GDS. No cell, wire, constraint or limit of rev A or rev B changed.

The views are written with joint switching off, so that the two inputs of a gate that carry one
signal are timed one by one, as sign-off times them. The slow view then asks 0.599 ns (falling)
and 0.601 ns (rising) of hold at up_valid against the block's 0.601 ns.

3.2 Sign-off and hand-off
-------------------------

In run R09 ``make signoff`` gave SIGNOFF PASS for both revisions from a fresh clone of commit
a9ee909, with the same cell count, cell area, wire length (1,703,046 um in rev A, 1,705,236 um
in rev B) and sign-off figures as release 1.0, and DEFs byte for byte those of release 1.0.
``signoff run --release`` also gave SIGNOFF PASS for both, on commit 42e65cb. ``make handoff``
built and checked every view of both revisions in 4 min 29 s and exited 0, and ``make
handoff-bad`` refused all twelve broken inputs.

3.3 Results
-----------

The targets of the specification and the measured results of both revisions are given in the
following table. The figures come from run R09, the whole sign-off of release 1.0.1, except where
another run is named.

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 22 8

   * - Figure
     - Specification
     - Rev A
     - Rev B
     - Run
   * - core clock, setup at the slow corner (1.08 V, 125 C, 5% OCV, 215 ps)
     - 140 MHz (7.142 ns), the grade 160 MHz (6.25 ns), slack >= 0
     - +0.755 ns
     - +0.755 ns
     - R09
   * - hold at the fast and slow corners (50 ps)
     - slack >= 0
     - +0.102 ns, +0.229 ns
     - +0.102 ns, +0.229 ns
     - R09
   * - scan shift mode, 25 MHz, setup at the slow corner
     - slack >= 0
     - +1.937 ns
     - +1.937 ns
     - R09
   * - port budgets (west 3.2, north 3.9, east 2.9, ring 20 ns)
     - as the limits
     - met, every port buffered
     - met
     - R09
   * - outline
     - at most 1,644,600 um2, 3:2; the derivative at most 1,480,100 um2
     - 1,570.62 x 1,047.08 um, 1,644,565 um2
     - the same
     - R09
   * - utilization (cells over the core less the memories)
     - 56% +- 4%
     - 56.7%
     - 56.7%
     - R09
   * - signal and grid layers
     - Metal1 to Metal5; grid Metal5, TopMetal1
     - met, no wire along a die margin
     - met
     - R09
   * - static drop per rail
     - at most 3%
     - 0.17%
     - 0.17%
     - R09
   * - spares
     - 2% of cell area, 50 um reach
     - 6.29%, 48.4 um
     - 14 of 1,610 gates in use
     - R09
   * - throughput, worst-case events
     - at most 2,800 cycles
     - 1,287 cycles
     - 1,287 cycles
     - R25
   * - power on the bench's workload run, typical corner
     - rev C and the derivative at most 32.6 mW (85% of rev B)
     - 38.34 mW
     - 38.34 mW
     - R13
   * - placed cells
     - about 31,000; the derivative 25,003 measured (planned about 24,500)
     - 29,975
     - 29,975
     - R09
   * - SRAM macros
     - 11; the derivative 10
     - 11
     - 11
     - R09
   * - resolver loop reserve for rev B
     - at least 1.0 ns
     - 1.388 ns
     - 1.388 ns
     - R09
   * - coverage, lines and branches
     - 90%
     - 99.5%, 98.4%
     - 99.5%, 98.4%
     - R09
   * - mutants caught, all and control
     - every one, or listed
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - R09
   * - DRC and LVS
     - clean
     - 0 markers, clean
     - 0 markers, clean
     - R09
   * - metal-only change
     - no cell added, removed, moved or resized
     - --
     - 0, 0, 0, 0; XOR below Metal1 empty
     - R09
   * - equivalence, routed netlist to synthesized netlist (sign-off)
     - proved
     - proved, scan_en at 0, scan_out not compared
     - proved, scan_en at 0, scan_out not compared
     - R09
   * - equivalence, routed netlist to RTL (sign-off)
     - proved
     - 136 of 14,917 points by 20,000 random cycles, not a proof
     - 134 of 14,917 points by 20,000 random cycles, not a proof
     - R09
   * - equivalence, routed netlist to RTL (project)
     - proved
     - proved, scan_en at 0, scan_out not compared
     - proved against the patched RTL, the same conditions
     - R09
   * - hand-off views against the block, both modes, every corner
     - within 20 ps
     - 2.8 ps at most
     - 2.8 ps at most
     - R09
   * - bound of the resets and of the paths between clk and ring_clk
     - below the shorter period: 7.0 ns, the grade 6.0 ns
     - 7.0 ns
     - 7.0 ns
     - R09
   * - clk tree nets across a memory, register arrival spread at the slow corner on the maximum-RC SPEF
     - none, at most 0.20 ns (aims of the grade)
     - 38 nets, 0.369 ns
     - the same
     - R09
   * - global-route overflow before detailed routing
     - 0 (aim of the closure)
     - 36 tracks (open)
     - --
     - R07
   * - density of A1, A2, A3 and B1, routed (the derivative's other regions in run R21)
     - about 65% (aim of the closure)
     - 76.4%, 75.5%, 68.9%, 67.2% (open)
     - --
     - R07

3.4 Continuous integration
--------------------------

``make ci`` passed all ten steps from a fresh clone of commit 97ecfc4 with an empty HOME in
22 min 22 s on a machine shared with other runs, 18.6 min of it in the equivalence proof of the
placed netlist, which took 39 s when run again alone. From a fresh clone of commit 42e65cb it
passed all ten in 4 min 36 s. A proof's run time therefore varies widely from run to run.

3.5 Open items
--------------

The following items of rev A and rev B are open or known and not covered.

- Rev A's global route before detailed routing still overflows by 36 tracks (run R07), in the
  corridor where the strip's memories narrow it beside U1 and U0 and at the junction above the
  ownership table. It moved between 17 and 159 tracks over six placement starts of the final
  floorplan, and detailed routing clears it with no violation. The target of none is not met in
  rev A.
- A1, A2, A3 and B1 route at 76.4%, 75.5%, 68.9% and 67.2% in rev A, above the aim of about 65%.
  Rev B's cells and wires routed in them with no violation.
- One mutant survives rev A's testbench: it inverts a bit of the holder's stored stations, which
  no output of rev A reads. Rev B's testbench catches it.
- The held-field assertion on the register access runs in the project's own simulations only,
  because the sign-off bench may not reach inside the design. The sign-off bench catches the ring
  write-data mutant through the ports with a slow core clock instead.
- The races run places each counter clear, STATUS clear and STATUS read in the clk cycle of a
  trailer's count and checks it at the ports (Ushuaia-SMA interface, section 5.4). This assumes
  that both frames of a race execute at the same edge after their request edge, which holds for
  every register access of this RTL. The coefficient and CUT writes must split the first event
  of their phase, with a margin of a few pairs. For the WINDOW and ROUNDS writes, the ports show
  that the change fell inside the stream, not its exact cycle. Rev B's sweep phases in the window
  run do not check that the clear met the set's last cycle.
- The scan capture of rev B's sticky register is simulated without delays, and no mode times
  scan_en falling before the capture edge with scan_mode high. It compares the sticky bit and
  two neighbours on each side in chain 4, one pattern for each case, and does not observe trailer
  bit 19 or pulse ring_clk. Its gates are found by structure, like the ECO script's taps.
- Sign-off's comparison of the routed netlist with the RTL is not a full proof: 136 of 14,917
  compare points in rev A and 134 in rev B, the lanes' extrapolation, rest on random runs of
  20,000 cycles. The project's equivalence step proves both in full. Every comparison holds
  scan_en at 0 and leaves scan_out out.
- The hand-off SPEFs are the nominal extraction with each corner's units scaled. Like sign-off,
  they use the PDK's default rule set, which the PDK's flow configuration selects. The PDK also
  has alternative minimum, nominal and maximum rule sets, which that configuration leaves
  unselected. Tried as a sensitivity, they give about 2.5 times the capacitance of the default
  set (753 against 296 pF at the slow corner). On them rev A misses setup at the slow corner at
  751 endpoints, by up to 4.906 ns (u_resolver.u_match_skid.out_data[14]), sign-off's 20 worst
  endpoints lose 0.09 to 0.70 ns, and hold still passes (run R09). Neither set was compared with
  a measured or field-solver reference.
- The clock spread of clk is 0.349 ns at the slow corner, against 0.192 ns at RTL freeze. Three
  tree nets of the west tower (clkbuf_5_0_0_clk, clkbuf_6_1__f_clk, clkbuf_leaf_39_clk) have
  sinks on both sides of u_up_list1 and, with the west margin closed to the vertical layers,
  route round its east end over about 1,300 um. Their 132 sinks arrive up to 0.282 ns after the
  mean. The skew takes about 0.33 ns from the worst slow-corner hold paths
  (u_resolver.u_fibres.snapshot[99] to pointer[70] keeps 0.231 ns) and 0.075 to 0.11 ns from the
  worst setup endpoints (run R09). Two leaves clock only spare flops and cost about 0.09 mW at
  typical with their ten flops (an estimate, 1.2% of the clock power).
- The hand-off views carry the resets as setup and hold arcs without the constraints' 7.0 ns
  bound, which the chip top must apply itself. The shift views have the same data arcs as func.
- The block's fill is made on a copy of the signed-off GDS (``make fill``) and is not in the
  database, so sign-off's parasitics and timing do not include it, and LVS was not run on the
  filled copies. The views of the integration notes, section 8, carry the GDS without fill.
  After fill, every 800 um window passes, but four whole-chip minimums stay under their limit
  over the block's outline (Metal2 28.42%, Metal3 31.40%, TopMetal1 5.65%, TopMetal2 0%), and
  the chip top must make up that area (run R09).
- The 31-cycle settle window after a core reset is derived for the specified clock periods and
  must be derived again if either period changes.
- The sign-off crossing check takes the core-reset flag's crossing on its written reason and
  does not check its structure. The testbench's reset runs cover it.
- The ECO script finds the rev B taps that synthesis names by number (the STATUS write strobe and
  the trailer state's AOI22) by their structure, on this synthesis of rev A. Rev B's equivalence
  proof confirms them, and another synthesis of rev A needs the script checked again.

4 Release 1.1
=============

4.1 Content
-----------

Release 1.1 adds the 160 MHz grade, sma_160, to release 1.0.1, whose two revisions stay as they
were. The grade is rev B's function, built from rev A's sources with rev B's patch and patches
of its own (``grade/sma_160.patch``, ``grade/sma_160_bench.patch``), which take the west and
north ports into port registers with no enable and a three-entry buffer. It is laid out on its
own with the settings of ``flow/sma_160.tcl``, with rev A's outline, memories, grid and pins, a
clock tree built in channels so that no tree net crosses a memory, and holds on the corridor
that leave no global-route overflow. Its constraints bound the resets and the clock crossings to
6.0 ns (specification, section 19).

4.2 Sign-off and hand-off
-------------------------

``make signoff`` builds rev A to GDS, cuts rev B into it, builds the grade, signs all three off
against their locked limits and runs the project's own checks on each. In run R12 it gave
SIGNOFF PASS for sma, sma_revb and sma_160 from a fresh clone of commit 8181ef6 in 33 min 21 s,
with rev A's and rev B's DEFs identical to release 1.0.1's by their SHA-256, and ``make
handoff`` built and checked the views of all three and exited 0. The grade's views agree with
the block within 3.2 ps in both modes at every corner, and ``signoff run --release`` gave
SIGNOFF PASS for the grade with 30 checks passed. ``make ci`` passed all 14 steps on commit
e523e78 in 2 min 29 s, alone on the machine.

4.3 Results
-----------

The grade's results against the specification's targets are given in the following table. They
come from run R12 except where another run is named.

.. list-table::
   :header-rows: 1
   :widths: 30 26 32 12

   * - Figure
     - Specification
     - 160 MHz grade
     - Run
   * - core clock, setup at the slow corner (1.08 V, 125 C, 5% OCV, 215 ps)
     - 140 MHz (7.142 ns), the grade 160 MHz (6.25 ns), slack >= 0
     - +0.038 ns
     - R12
   * - hold at the fast and slow corners (50 ps)
     - slack >= 0
     - +0.049 ns, +0.141 ns
     - R12
   * - scan shift mode, 25 MHz, setup at the slow corner
     - slack >= 0
     - +1.190 ns
     - R12
   * - port budgets (west 3.2, north 3.9, east 2.9, ring 20 ns)
     - as the limits
     - met, port registers on the west and north ports
     - R12
   * - outline
     - at most 1,644,600 um2, 3:2; the derivative at most 1,480,100 um2
     - rev A's, with rev A's pins
     - R12
   * - utilization (cells over the core less the memories)
     - 56% +- 4%
     - 59.5%
     - R12
   * - signal and grid layers
     - Metal1 to Metal5; grid Metal5, TopMetal1
     - met
     - R12
   * - static drop per rail
     - at most 3%
     - 0.15%
     - R12
   * - spares
     - 2% of cell area, 50 um reach
     - 6.59%, 47.0 um
     - R12
   * - throughput, worst-case events
     - at most 2,800 cycles
     - 1,287 cycles
     - R25
   * - power on the bench's workload run, typical corner
     - rev C and the derivative at most 32.6 mW (85% of rev B)
     - 45.41 mW
     - R12
   * - placed cells
     - about 31,000; the derivative 25,003 measured (planned about 24,500)
     - 30,028
     - R12
   * - SRAM macros
     - 11; the derivative 10
     - 11
     - R12
   * - resolver loop reserve for rev B
     - at least 1.0 ns
     - 1.128 ns (grade: at least 0.55 ns)
     - R12
   * - coverage, lines and branches
     - 90%
     - 99.5%, 98.5%
     - R12
   * - mutants caught, all and control
     - every one, or listed
     - 30 of 30, 20 of 20
     - R12
   * - DRC and LVS
     - clean
     - 0 markers, clean
     - R12
   * - metal-only change
     - no cell added, removed, moved or resized
     - --
     - R12
   * - equivalence, routed netlist to synthesized netlist (sign-off)
     - proved
     - proved, scan_en at 0, scan_out not compared
     - R12
   * - equivalence, routed netlist to RTL (sign-off)
     - proved
     - 130 of 15,505 points by 20,000 random cycles, not a proof
     - R12
   * - equivalence, routed netlist to RTL (project)
     - proved
     - proved against the patched RTL, the same conditions
     - R12
   * - hand-off views against the block, both modes, every corner
     - within 20 ps
     - 3.2 ps at most
     - R12
   * - bound of the resets and of the paths between clk and ring_clk
     - below the shorter period: 7.0 ns, the grade 6.0 ns
     - 6.0 ns
     - R12
   * - clk tree nets across a memory, register arrival spread at the slow corner on the maximum-RC SPEF
     - none, at most 0.20 ns (aims of the grade)
     - 0 nets, 0.199 ns
     - R12
   * - global-route overflow before detailed routing
     - 0 (aim of the closure)
     - 0 tracks
     - R12
   * - density of A1, A2, A3 and B1, routed (the derivative's other regions in run R21)
     - about 65% (aim of the closure)
     - 78.3%, 78.0%, 74.0%, 74.2% (open)
     - R12

4.4 Open items
--------------

The following items of the grade are open or known and not covered.

- The grade holds the corridor's narrows and junction in global placement and has no
  global-route overflow (run R12), but only just: its trials on the same holds gave 0 to 2
  tracks (run R11).
- A1, A2, A3 and B1 route at 78.3%, 78.0%, 74.0% and 74.2%, above the aim of about 65%. The west
  tower's height is fixed by its five memories, and the grade's three attempts to empty those
  channels (moving four memories by 11 rows, holding the channels at 60%, holding A1 to A3 at
  62%) sent the logic into B1, the corridor and the east strip, which then overflowed by 589 to
  1,288 tracks (run R11).
- The register arrival spread is 0.199 ns on the maximum-RC SPEF, 1 ps inside the aim of
  0.20 ns, and sign-off's own clock skew figure for it is 0.230 ns. The tree balances the memory
  clock pins into the registers' spread but not ahead of their capture registers, and the worst
  setup path, a read of u_owner_ram, has its memory clock 0.154 ns after the register's and
  keeps +0.038 ns (specification, section 19.5). Hold keeps +0.049 ns at the fast corner. The
  grade's tree gives each channel a branch of its own from the corridor.
- 15 spare flops sit on leaves that clock no register of the design, because the tree is built
  after the spares. The spare check notes them and does not fail.
- Sign-off's comparison of the routed netlist with the RTL leaves 130 of 15,505 compare points
  to random runs of 20,000 cycles, and the project's equivalence step proves it in full.
- The sign-off command's slack check passed a layout whose parasitics it had read with 1,001
  pins of the clock tree not found (STA-1652 in its own timing log), with setup +0.064 ns, where
  the same layout read in full gives -0.004 ns (run R11). The layout's tree nets shared their
  names with the buffers that drive them. The grade's nets no longer do, and the project's skew
  and loop checks fail on any warning in reading a layout or its parasitics.
- The hand-off views carry the resets without the constraints' bound of 6.0 ns, which the chip
  top must apply itself.
- The 31-cycle settle window after a core reset is derived again for the grade's 6.25 ns
  (specification, section 19.6).

5 Release 1.2
=============

5.1 Content
-----------

Release 1.2 adds rev C, sma_revc, to release 1.1, whose three designs stay as they were. Rev C
is rev B's function at 140 MHz, built from rev A's sources with rev B's patch and a patch of its
own (``revc/sma_revc.patch``), which holds each lane's coefficient word across pairs of one bin
and puts the data registers of the lanes, the resolver's fibre state, the register unit, the
sort and the window's list captures on gated clocks. It is laid out on its own with the
settings of ``flow/sma_revc.tcl``, with rev A's outline, memories, grid and pins and the grade's
clock tree in channels, and its spare flops sit on leaves that clock registers of the design
(specification, section 20).

5.2 Sign-off and hand-off
-------------------------

Rev C signed off in run R15. On the bench's workload run it draws 28.11 mW against rev B's
38.34 mW, and 25.80 mW at one worst-case event every 20 us. ``make signoff`` builds rev A to GDS,
cuts rev B into it, builds the grade and rev C, signs all four off against their locked limits
and runs the project's own checks on each. In run R16 it gave SIGNOFF PASS for sma, sma_revb,
sma_160 and sma_revc from a fresh clone of commit 40f5163, with the DEFs of rev A, rev B and the
grade identical to release 1.1's, and ``make handoff`` built and checked the views of all four
and exited 0, in 2,120 s for both. ``signoff run --release`` gave SIGNOFF PASS for rev C with 30
checks passed. ``make ci`` passed all 18 steps from a fresh clone of commit 40f5163 in 174 s.

5.3 Results
-----------

Rev C's results against the specification's targets are given in the following table. They
come from run R15 except where another run is named.

.. list-table::
   :header-rows: 1
   :widths: 30 26 32 12

   * - Figure
     - Specification
     - Rev C
     - Run
   * - core clock, setup at the slow corner (1.08 V, 125 C, 5% OCV, 215 ps)
     - 140 MHz (7.142 ns), the grade 160 MHz (6.25 ns), slack >= 0
     - +0.838 ns
     - R15
   * - hold at the fast and slow corners (50 ps)
     - slack >= 0
     - +0.073 ns, +0.250 ns
     - R15
   * - scan shift mode, 25 MHz, setup at the slow corner
     - slack >= 0
     - +1.678 ns
     - R15
   * - port budgets (west 3.2, north 3.9, east 2.9, ring 20 ns)
     - as the limits
     - met, rev B's ports
     - R15
   * - outline
     - at most 1,644,600 um2, 3:2; the derivative at most 1,480,100 um2
     - rev A's, with rev A's pins
     - R15
   * - utilization (cells over the core less the memories)
     - 56% +- 4%
     - 59.0%
     - R15
   * - signal and grid layers
     - Metal1 to Metal5; grid Metal5, TopMetal1
     - met
     - R15
   * - static drop per rail
     - at most 3%
     - 0.24%
     - R15
   * - spares
     - 2% of cell area, 50 um reach
     - 6.65%, 46.2 um
     - R15
   * - throughput, worst-case events
     - at most 2,800 cycles
     - 1,287 cycles
     - R25
   * - power on the bench's workload run, typical corner
     - rev C and the derivative at most 32.6 mW (85% of rev B)
     - 28.11 mW
     - R15
   * - placed cells
     - about 31,000; the derivative 25,003 measured (planned about 24,500)
     - 29,435
     - R15
   * - SRAM macros
     - 11; the derivative 10
     - 11
     - R15
   * - resolver loop reserve for rev B
     - at least 1.0 ns
     - 1.507 ns (rev C: at least 1.15 ns)
     - R15
   * - coverage, lines and branches
     - 90%
     - 99.5%, 98.5%
     - R15
   * - mutants caught, all and control
     - every one, or listed
     - 30 of 30, 20 of 20
     - R15
   * - DRC and LVS
     - clean
     - 0 markers, clean
     - R15
   * - metal-only change
     - no cell added, removed, moved or resized
     - --
     - R15
   * - equivalence, routed netlist to synthesized netlist (sign-off)
     - proved
     - proved, scan_en at 0, scan_out not compared
     - R15
   * - equivalence, routed netlist to RTL (sign-off)
     - proved
     - 137 of 14,977 points by 20,000 random cycles, not a proof
     - R15
   * - equivalence, routed netlist to RTL (project)
     - proved
     - proved against the patched RTL, the same conditions
     - R15
   * - hand-off views against the block, both modes, every corner
     - within 20 ps
     - 3.5 ps at most
     - R15
   * - bound of the resets and of the paths between clk and ring_clk
     - below the shorter period: 7.0 ns, the grade 6.0 ns
     - 7.0 ns
     - R15
   * - clk tree nets across a memory, register arrival spread at the slow corner on the maximum-RC SPEF
     - none, at most 0.20 ns (aims of the grade)
     - 0 nets, 0.162 ns
     - R15
   * - global-route overflow before detailed routing
     - 0 (aim of the closure)
     - 0 tracks
     - R15
   * - density of A1, A2, A3 and B1, routed (the derivative's other regions in run R21)
     - about 65% (aim of the closure)
     - 79.5%, 75.6%, 75.9%, 73.5% (open)
     - R15

Rev C's power in other windows of the bench is given in the following table beside rev B's
(runs R13 and R16).

=============================================== ================ ================
Figure                                          Rev B            Rev C
=============================================== ================ ================
power at one worst-case event every 20 us       36.41 mW         25.80 mW
power with the core idle                        25.753 mW        16.009 mW
power over back-to-back worst-case events       53.277 mW        41.308 mW
coefficient memories' enabled cycles, each      10,943           510
clock gates                                     24               55
=============================================== ================ ================

5.4 Open items
--------------

The following items of rev C are open or known and not covered.

- A1, A2, A3 and B1 route at 79.5%, 75.6%, 75.9% and 73.5%, above the aim of about 65%, for the
  reason given for the grade. Holding A1's east end at 55 to 65% moved 5 to 33 tracks of
  overflow into the corridor (run R15).
- The global route has no overflow, but only just: over its last 20 layout trials with the same
  structure it gave 0 to 23 tracks for changes of a few points of density or a few um of a hold
  (run R15). The clock tree's offsets per branch and gate were measured on this netlist, and a
  change of rev C's RTL needs them measured again.
- The clock tree in channels draws 8.02 mW against rev B's 7.35 mW on the workload run. It draws
  1.0 mW less than rev B's while the core is idle and 2.2 mW more over busy events
  (specification, section 20.3). The 253 spare flops draw 1.5 mW, because they sit on leaves
  that run with the design.
- The candidate banks are read 6,736 times on the workload run where the function needs 3,111,
  about 0.8 mW, because the resolver reads every fibre segment's word in each pass. The power
  goal is met without changing the resolver's schedule.
- The power goal of 32.6 mW is 85% of rev B's 38.34 mW rounded to 0.1 mW (32.589 mW).
- Sign-off's comparison of the routed netlist with the RTL leaves 137 of 14,977 compare points
  to random runs of 20,000 cycles, and the project's equivalence step proves it in full.

6 Release 1.3
=============

6.1 Content
-----------

Release 1.3 adds rev D, sma_revd, to release 1.2, whose four designs stay as they were. Rev D is
rev C's routed database changed by one ECO script (``revd/revd.tcl``) that rewires 58 spare cells
and one spare tie cell, with no cell added, removed, moved or resized and a layer XOR against
rev C empty below Metal1. On equal chi-square and equal stations the holder now keeps the
upstream segment, and trailer bits 18:11 carry PROPOSERS, the number of fibre segments of the
event that had a candidate (specification, section 21). Its sources are rev C's with a third
patch (``revd/sma_revd.patch``), and its cases are written again by its own model. Its layout
is written by the ECO stage beside rev C's. The ECO stage routed 109 nets again.

6.2 Sign-off and hand-off
-------------------------

Rev D signed off against rev C's locked limits in run R17 with 28.11 mW on the workload run,
setup +0.838 ns and hold +0.073 ns. ``make signoff`` now also cuts rev D into rev C and signs
all five designs off. In run R18 it gave SIGNOFF PASS for sma, sma_revb, sma_160, sma_revc and
sma_revd from a fresh clone of commit 3e5fd3a, with the DEFs of rev A, rev B, the grade and rev
C identical to release 1.2's, and ``make handoff`` built and checked the views of all five and
exited 0. Sign-off took 2,355 s and the hand-off 249 s. Rev D's figures matched those recorded
in run R17 (28.113 mW, setup +0.838 ns, hold +0.073 ns), ``signoff run --release`` gave SIGNOFF
PASS for rev D with 31 checks passed, and every revision's abstract has the same 192 pins and
232 shapes as rev A's. ``make ci`` passed its 19 steps, rev D's bench among them, from a fresh
clone of commit 612d290 with an empty HOME in 177 s (run R17).

6.3 Results
-----------

Rev D's results against the specification's targets are given in the following table. They
come from run R17 except where another run is named.

.. list-table::
   :header-rows: 1
   :widths: 30 26 32 12

   * - Figure
     - Specification
     - Rev D
     - Run
   * - core clock, setup at the slow corner (1.08 V, 125 C, 5% OCV, 215 ps)
     - 140 MHz (7.142 ns), the grade 160 MHz (6.25 ns), slack >= 0
     - +0.838 ns
     - R17
   * - hold at the fast and slow corners (50 ps)
     - slack >= 0
     - +0.073 ns, +0.250 ns
     - R17
   * - scan shift mode, 25 MHz, setup at the slow corner
     - slack >= 0
     - +1.633 ns
     - R17
   * - port budgets (west 3.2, north 3.9, east 2.9, ring 20 ns)
     - as the limits
     - met, rev C's ports
     - R17
   * - outline
     - at most 1,644,600 um2, 3:2; the derivative at most 1,480,100 um2
     - rev C's, with rev A's pins
     - R17
   * - utilization (cells over the core less the memories)
     - 56% +- 4%
     - 59.0%, rev C's cells
     - R17
   * - signal and grid layers
     - Metal1 to Metal5; grid Metal5, TopMetal1
     - met
     - R17
   * - static drop per rail
     - at most 3%
     - 0.24%
     - R17
   * - spares
     - 2% of cell area, 50 um reach
     - 58 of 2,024 cells in use, and one tie cell
     - R17
   * - throughput, worst-case events
     - at most 2,800 cycles
     - 1,287 cycles
     - R25
   * - power on the bench's workload run, typical corner
     - rev C and the derivative at most 32.6 mW (85% of rev B)
     - 28.11 mW
     - R17
   * - placed cells
     - about 31,000; the derivative 25,003 measured (planned about 24,500)
     - 29,435
     - R17
   * - SRAM macros
     - 11; the derivative 10
     - 11
     - R17
   * - resolver loop reserve for rev B
     - at least 1.0 ns
     - 1.502 ns (rev D: at least 1.15 ns)
     - R17
   * - coverage, lines and branches
     - 90%
     - 99.5%, 98.5%
     - R17
   * - mutants caught, all and control
     - every one, or listed
     - 30 of 30, 20 of 20
     - R17
   * - DRC and LVS
     - clean
     - 0 markers, clean
     - R17
   * - metal-only change
     - no cell added, removed, moved or resized
     - 0, 0, 0, 0; XOR below Metal1 against rev C empty
     - R17
   * - equivalence, routed netlist to synthesized netlist (sign-off)
     - proved
     - proved, scan_en at 0, scan_out not compared
     - R17
   * - equivalence, routed netlist to RTL (sign-off)
     - proved
     - 138 of 15,007 points by 20,000 random cycles, not a proof
     - R17
   * - equivalence, routed netlist to RTL (project)
     - proved
     - proved against the patched RTL, the same conditions
     - R17
   * - hand-off views against the block, both modes, every corner
     - within 20 ps
     - 3.6 ps at most (run R22)
     - R17
   * - bound of the resets and of the paths between clk and ring_clk
     - below the shorter period: 7.0 ns, the grade 6.0 ns
     - 7.0 ns
     - R17
   * - clk tree nets across a memory, register arrival spread at the slow corner on the maximum-RC SPEF
     - none, at most 0.20 ns (aims of the grade)
     - rev C's tree, unchanged
     - R17
   * - global-route overflow before detailed routing
     - 0 (aim of the closure)
     - -- (rev C's routes, 109 nets routed again)
     - R17
   * - density of A1, A2, A3 and B1, routed (the derivative's other regions in run R21)
     - about 65% (aim of the closure)
     - rev C's placement (open)
     - R17

6.4 Open items
--------------

The following items of rev D are open or known and not covered.

- Rev D keeps rev C's placement, so its channels' densities (A1 79.5%, A2 75.6%, A3 75.9%, B1
  73.5%) and its overflow margin are rev C's. Its shift recovery slack fell from +1.678 to
  +1.633 ns, because nine spare flops joined the core reset tree.
- Rev D's count is complete four cycles before the earliest trailer, so a count up to four
  cycles late would not be seen at the ports. Setup timing guards the pulse's crossing, and the
  bench catches a count five cycles late (specification, section 21.3).
- Two of rev D's broken copies fail first on rev C's phases of the same run, because the bench
  stops after 20 errors: the count cleared only from idle, and rev C's tie-break. They do not
  show on their own that rev D's proposers and holder_ties phases catch those faults (run R17).
- The core reset with a count in flight comes while the event's output is stalled, after its
  rounds, and no case resets the core during the rounds of an event with proposers counted.
- The bad input of rev D's proof, two count bits exchanged at the trailer muxes, ends with no
  relation found (exit 2), not with a counterexample, because the difference shows only at a
  trailer.
- Sign-off's comparison of the routed netlist with the RTL leaves 138 of 15,007 compare points
  to random runs of 20,000 cycles, and the project's equivalence step proves it in full.

7 Release 1.4
=============

7.1 Content
-----------

Release 1.4 adds the one-lane derivative, sma_1lane, to release 1.3, whose five designs stay as
they were. It is rev D's function at the ports with LANES = 1 and ten memories, laid out on an
outline of its own, 1,489.98 x 993.32 um (1,480,027 um2, 90.0% of rev A's), with rev A's pins
in their edges and order, its own floorplan, clock tree, grid and spares, and an ECO stage that
closes its last violations (specification, section 22). Its sources are rev D's with a fourth
patch (``onelane/sma_1lane.patch``) that sets the top's default LANES to 1, and synthesis and
the proof are given LANES = 1 as well. Its layout settings are ``flow/sma_1lane.tcl``, and its
signed-off layout is the one that the ECO stage writes as ``sma_closure``.

The closure stage of the signed-off layout added 57 cells (56 hold buffers and one capacitance
buffer), resized none and routed 109 nets again. The record of run R21 had first quoted the log
of an earlier trial (15 cells added and 2 resized), and was corrected in run R21 and in the
specification, section 22.3.

7.2 Sign-off and hand-off
-------------------------

The derivative signed off against its locked limits in run R21 with 25,003 cells at 58.7%
utilization, setup +0.443 ns, hold +0.093 ns, 2,078 cycles an event and 23.35 mW on the workload
run against 2,800 cycles and 32.6 mW. ``make ci`` passed all 25 steps from a fresh clone with an
empty HOME in about 6.5 minutes (run R21). In run R22 ``make signoff`` gave SIGNOFF PASS for sma,
sma_revb, sma_160, sma_revc, sma_revd and sma_1lane from a fresh clone of commit d3efbcf and
passed every own check, with the DEFs of rev A to rev D identical to release 1.3's, and ``make
handoff`` built and checked the views of all six and exited 0. Sign-off took 4,880 s and the
hand-off 627 s. ``signoff run --release`` gave SIGNOFF PASS for the derivative with 30 checks
passed. Its views agree with the block within 3.0 ps in both modes at every corner, and rev D's
within 3.6 ps. Sign-off's RTL check of the derivative left 69 of 13,514 compare points to random
cycles in run R22, against 66 in run R21 on the same layout, so that figure varies from run to
run.

7.3 Results
-----------

The derivative's results against the specification's targets are given in the following table.
They come from run R21 except where another run is named.

.. list-table::
   :header-rows: 1
   :widths: 30 26 32 12

   * - Figure
     - Specification
     - One lane
     - Run
   * - core clock, setup at the slow corner (1.08 V, 125 C, 5% OCV, 215 ps)
     - 140 MHz (7.142 ns), the grade 160 MHz (6.25 ns), slack >= 0
     - +0.443 ns
     - R21
   * - hold at the fast and slow corners (50 ps)
     - slack >= 0
     - +0.093 ns, +0.304 ns
     - R21
   * - scan shift mode, 25 MHz, setup at the slow corner
     - slack >= 0
     - +1.353 ns
     - R21
   * - port budgets (west 3.2, north 3.9, east 2.9, ring 20 ns)
     - as the limits
     - met, rev D's ports
     - R21
   * - outline
     - at most 1,644,600 um2, 3:2; the derivative at most 1,480,100 um2
     - 1,489.98 x 993.32 um, 1,480,027 um2, rev A's pins moved by edge
     - R21
   * - utilization (cells over the core less the memories)
     - 56% +- 4%
     - 58.7%
     - R21
   * - signal and grid layers
     - Metal1 to Metal5; grid Metal5, TopMetal1
     - met
     - R21
   * - static drop per rail
     - at most 3%
     - 0.12%
     - R21
   * - spares
     - 2% of cell area, 50 um reach
     - 6.6%, 48.6 um
     - R21
   * - throughput, worst-case events
     - at most 2,800 cycles
     - 2,311 cycles
     - R25
   * - power on the bench's workload run, typical corner
     - rev C and the derivative at most 32.6 mW (85% of rev B)
     - 23.35 mW
     - R21
   * - placed cells
     - about 31,000; the derivative 25,003 measured (planned about 24,500)
     - 25,003
     - R21
   * - SRAM macros
     - 11; the derivative 10
     - 10
     - R21
   * - resolver loop reserve for rev B
     - at least 1.0 ns
     - 1.989 ns (at least 1.15 ns)
     - R21
   * - coverage, lines and branches
     - 90%
     - 99.5%, 98.5%
     - R21
   * - mutants caught, all and control
     - every one, or listed
     - 30 of 30, 20 of 20
     - R21
   * - DRC and LVS
     - clean
     - 0 markers, clean
     - R21
   * - metal-only change
     - no cell added, removed, moved or resized
     - --
     - R21
   * - equivalence, routed netlist to synthesized netlist (sign-off)
     - proved
     - proved, scan_en at 0, scan_out not compared
     - R21
   * - equivalence, routed netlist to RTL (sign-off)
     - proved
     - 66 of 13,514 points by 20,000 random cycles, not a proof
     - R21
   * - equivalence, routed netlist to RTL (project)
     - proved
     - proved against the one-lane RTL, LANES = 1, the same conditions
     - R21
   * - hand-off views against the block, both modes, every corner
     - within 20 ps
     - 3.0 ps at most
     - R21
   * - bound of the resets and of the paths between clk and ring_clk
     - below the shorter period: 7.0 ns, the grade 6.0 ns
     - 7.0 ns
     - R21
   * - clk tree nets across a memory, register arrival spread at the slow corner on the maximum-RC SPEF
     - none, at most 0.20 ns (aims of the grade)
     - 0 nets, 0.305 ns (open)
     - R21
   * - global-route overflow before detailed routing
     - 0 (aim of the closure)
     - 1,327 tracks (open)
     - R21
   * - density of A1, A2, A3 and B1, routed (the derivative's other regions in run R21)
     - about 65% (aim of the closure)
     - A1 50.3%, A2 70.8% (open), A3 55.0%, B1 65.8%
     - R21

7.4 Open items
--------------

The following items of the derivative are open or known and not covered.

- The global route overflows by 1,327 tracks before detailed routing (871 to 1,411 over
  placement starts, one start stopped), at the 54 um where U0 and C0 share a height, and
  detailed routing leaves no violation. Five floorplans were tried (run R20).
- A2 routes at 70.8%, in the west column and over the aim of about 65%, and the density check
  names it as open. Holding it lower in placement stopped the global route (run R20). The banks'
  channels (75.4%, 85.3%), foot (73.6%), corridor, B1 and B3 are over the aim too (run R21).
- The clk register arrival spread is 0.305 ns on sign-off's slow SPEF, over the aim of 0.20 ns.
  Its branch offsets were not measured, as rev C's were (run R21).
- 93 of the 261 spare groups have no flop, because no register on the free-running clock lies
  within 100 um of them (A3 and stretches of B1 hold only gated registers), so those groups offer
  gates alone (run R20).
- The pins are rev A's in edge and order but at other places, so the abstract is not compared
  with rev A's pins. ``make l1-check-pins`` compares edges and order.
- The placed layout holds 51% of the core less the memories and the routed layout 58.7%, so the
  floorplan check reads the routed layout.
- Sign-off's comparison of the routed netlist with the RTL is not a full proof (66 of 13,514
  compare points by random cycles in run R21), and the project's proof at LANES = 1 is complete.

8 Release 1.5
=============

8.1 Content
-----------

Release 1.5 adds rev B of the one-lane derivative, sma_1lane_revb, to release 1.4, whose six
designs stay as they were. It is a metal-only stepping of the derivative, in which one ECO
script (``eco/sma_1lane_revb.tcl``) changes the derivative's signed-off routed database, the
closure layout, by rewiring spare cells only (specification, section 23). The flow's ECO stage now takes
its input layout as a setting (ECO_INPUT), the final layout by default and the closure layout
for rev B. Its sources are the derivative's patched sources with a fifth patch
(``eco/sma_1lane_revb.patch``) to the RTL, the model (revision L1B) and the case generator, and
synthesis, sign-off's synthesized netlist and the project's proof are built with LANES = 1.

Rev B is judged by the derivative's locked limits: a die of at most 1,480,100 um2, at most 2,800
cycles a worst-case event, at most 32.6 mW on the workload run and at most 49,000 cells. Its
configuration holds the layout to the derivative's closure DEF with rev D's frozen table (ports,
pins, pin order, outline, placement, base layers, clock tree, TopMetal1 and TopMetal2), and no
cell may be added, removed, moved or resized.

8.2 Change
----------

One change is made, a flag for events whose resolution was stopped by the round limit. Its
fields are given in the following table (Ushuaia-SMA interface, sections 2.3 and 4). Match
words, the other trailer bits, the other registers and the ring frames are unchanged, and the
derivative and rev A to rev D read 0 in both bits.

=================== =========================================================================
Field               Function
=================== =========================================================================
trailer bit 10      ROUND_LIMIT, 1 when the pass that ended the event's rounds made at least
                    one proposal, so that the rounds ended because their number reached
                    ROUNDS + 1. 0 for an event that ended on a pass without a proposal and for
                    an empty or discarded event. ROUNDS is read at the end of each pass.
STATUS bit 6        ROUND_LIMIT, sticky, write 1 to clear. It is set when a trailer with the
                    flag leaves the east port, at the edge that sets bits 2 to 5 and counts
                    EVENTS. A set in the cycle of a clear leaves it set, a read at the setting
                    edge returns it clear, and a core reset clears it.
=================== =========================================================================

The flag is held in round_limit in the resolver (B3), which is cleared on a core reset or at
release and otherwise loads round_proposed where start_sweep is high, the cycle in which the
rounds end. In STATE_IDLE, for an empty or discarded event, it loads 0, since round_proposed is 0
there. The sticky bit is round_limit_sticky in the register unit (B1), set by trailer_sent with
round_limit and cleared by a STATUS write with data bit 6, where the set wins.

8.3 ECO
-------

The script starts from the closure layout's database, which holds 57 cells more than the route
stage's final layout. It finds every tap by its function over the registers that it comes from,
evaluating the cones through the cells: start_sweep (the D input of u_resolver.table_sweep, an
A21O), round_proposed, release_event, the trailer state, the bit-10 trailer select (one NOR2B
that feeds both skid registers out_data[10] and skid_data[10]), the STATUS write strobe (an AND2
in LIST_OVERFLOW's D cone), the STATUS read select (an AND3 in core_read_data[5]'s D cone),
access_data[6] and the copy of trailer_sent nearest to the sticky flop.

It uses 17 spares: 2 flops, 5 buffers, 4 NAND2, 1 NOR2, 2 inverters, 2 MUX2 and one AOI21. The
flag flop spare_245_flop lies in B3, 25.7 um from the event control, and the trailer MUX2
spare_251 beside the select. The sticky flop spare_159_flop lies in B1, 17.4 um from
LIST_OVERFLOW, with the NAND2s of spare_159, spare_160, spare_145 and spare_174, and the read
term, an AOI21 and an inverter of spare_160, lies beside core_read_data[6]. Both flops are on
ungated clk leaves, since the script takes only flops whose clock traces to the clk port, and
both resets were already on the core reset tree, so none was moved. The scan chains are
unchanged.

The flag crosses from B3 to B1 on five buffers (spare_242 in B3, spare_090, spare_101 and
spare_110 in the corridor, spare_141 in B1) with 1,258 um of wire, 508.6 um of it on the flag's
Q net with its branch to the trailer mux. The chain crosses the band where U0 and C0 share a
height (550.12 to 604.41 um) in the corridor on Metal2 to Metal5, beside 98 other nets that
cross there against 79 tracks of each vertical layer. None of its nets crosses the east strip,
where 115 nets cross.

The stage added, removed, moved and resized no cell, routed 38 nets again and left 0 route and 0
antenna violations. The free spares after the change are 166 flops (165 on clk, 1 on ring_clk),
257 NAND2, 260 NOR2, 260 AOI21, 259 MUX2, 261 XOR2, 259 inverters and 256 buffers, and 93 of the
261 groups carry no flop. No reach is claimed for them.

8.4 Sign-off
------------

In run R23 ``signoff run`` on rev B's configuration with ``--record`` gave SIGNOFF PASS with 30
checks passed, rebuilt, levels, faults and record not applicable, and wrote the record. Sign-off
took 10 min. The frozen check passed 9 of 9 items with 0 changes, DRC, LVS and antenna were
clean, the gate-level simulation passed 24 of 24 runs on the synthesized and the routed netlist,
and the crossing check passed. The netlist step paired all 3,630 registers, the two spare flops
with round_limit and round_limit_sticky, and the RTL step left 66 of 3,630 registers to random
cycles, as in the derivative. Rev B's figures against the derivative's on the same sign-off are
given in the following table.

=============================================== ========================= =========================
Figure                                          sma_1lane                 sma_1lane_revb
=============================================== ========================= =========================
setup slack at the slow corner                  +0.443 ns                 +0.443 ns
hold slack at the fast and slow corners         +0.093, +0.304 ns         +0.093, +0.304 ns
shift mode, worst check (recovery at rst_n)     +1.353 ns                 +1.345 ns
resolver loop slack (reserve 1.15 ns)           1.989 ns                  1.989 ns
clock gate enables timed, worst setup slack     53, +1.728 ns             53, +1.728 ns
power on the workload run, typical corner       23.352 mW                 23.351 mW
event interval, bench's workload run            2,078 cycles              2,078 cycles
static drop                                     0.115%                    0.115%
coverage of lines and branches                  99.5%, 98.5%              99.5%, 98.5%
mutants caught, all and control                 30 of 30, 20 of 20        30 of 30, 20 of 20
spare cells in use                              0                         17
layers below Metal1 against the closure layout  --                        identical (87 layers)
=============================================== ========================= =========================

The worst setup endpoint stays u_resolver.g_candidate[2].captured_word[38], a read of
u_cand_ram2 at A_DOUT[38], and the worst hold endpoint u_resolver.u_fibres.held[27] from
snapshot[90] at the fast corner. The worst shift check is the recovery of
u_resolver.trailer_flags[2] from rst_n, 8 ps lower than the derivative's.

8.5 Own checks
--------------

``make l1b-checks`` passed on rev B's layout: the floorplan check (10 memories, no second lane,
utilization 58.7%), the four-state reset on the RTL, the synthesized and the routed netlist, the
scan shift, the skew, the spares and their leaves, the net names, the loop (1.989 ns before and
after, reserve 1.15 ns), no clock tree net across a memory, 53 gate enables timed with +1.728 ns
at worst, the capture of the two flops in 11 cases, the XOR against the closure GDS (87 layers
below Metal1, none different), the crossing route and the project's proof, EQUIVALENT with
registers free and complete. The slack through the change is given in the following table, on
sign-off's parasitics.

=============================================== ================= =================
Path                                            Setup, slow       Hold, fast
=============================================== ================= =================
into the two flops                              +2.416 ns         +0.302 ns
through the trailer select                      +1.603 ns         +0.454 ns
through the read select                         +3.806 ns         +0.166 ns
crossing of the flag                            +2.890 ns         +0.954 ns
=============================================== ================= =================

The bench ran on broken copies of rev B (``make l1b-bench-broken``), and rev B as built passed
the resolver, races and core_reset runs. Each copy failed as given in the following table.

========== ==================================== ==============================================
Copy       Edit                                 First error
========== ==================================== ==============================================
late       the flag loaded one cycle after the  resolver, chain_rounds0: a trailer that
           rounds end                           differs in bit 10 alone
midpass    the flag set by a proposal in the    races, limit_raise: the event matches none of
           middle of a pass                     its outcomes
noselect   the flag in bit 10 of every word     resolver, chain_rounds0: a match word with bit
                                                10
clearfirst a clear that wins over a set in the  races: race 7 finds the access an edge early
           same cycle
ringclk    the sticky flop clocked by ring_clk  resolver, counters: STATUS reads 03 for 43
ringreset  the sticky flop reset by the ring    core_reset, limit_reset_after: STATUS reads 41
           reset                                for 01
========== ==================================== ==============================================

The checks failed on their bad inputs: the XOR from a copy started from the final layout
(Activ, GatPoly, Cont and further layers differ at the 57 closure cells), the capture check on
the derivative's netlist (only on the change's flops expecting 1), the slack check at 4.0 ns,
the crossing route on the closure layout, and the picture on the closure layout, which stops.
The run of the configuration's frozen check on the copy from the final layout
(``make l1b-frozen-from-final``) is given in the record of run R23.

The review of rev B's plan gave six findings (Ushuaia-SMA design review, section 9), whose
fixes and tests are given in the following table.

==== ======== ========================================= ==========================================
Item Weight   Fix                                       Test
==== ======== ========================================= ==========================================
E1   serious  script, frozen start and XOR from the     frozen 9 of 9 and 0 changes against the
              closure layout, ECO_INPUT setting         closure DEF, XOR empty below Metal1, both
                                                        failing on a copy from the final layout
E2   serious  flag loaded from round_proposed in the    phases limit_rounds0 to 3, limit_raise,
              cycle of start_sweep                      limit_lower, limit_exit, broken copies
                                                        late and midpass
E3   minor    register unit placed at B1's height from  sticky flop 17.4 um from LIST_OVERFLOW,
              the landed layout, one crossing reported  crossing route, slack +2.890 and +0.954 ns
E4   minor    only clk-rooted spare flops, resets on    crossing check, capture, core_reset run,
              the core reset tree                       broken copies ringclk and ringreset
E5   minor    one definition, the proposal flag of the  limit_lower, the model's unit tests
              pass that ends the rounds
E6   minor    LANES = 1 for synthesis, sign-off's       floorplan check, lanes 1 in the proof's
              netlist and the proof                     stamp, 2,078 cycles an event
==== ======== ========================================= ==========================================

8.6 Results
-----------

Rev B's results against the specification's targets are given in the following table. They
come from run R23 except where another run is named. Where rev B equals the derivative by
construction, because it changes metal alone, the run column says so.

.. list-table::
   :header-rows: 1
   :widths: 30 26 32 12

   * - Figure
     - Specification
     - One lane rev B
     - Run
   * - core clock, setup at the slow corner (1.08 V, 125 C, 5% OCV, 215 ps)
     - 140 MHz (7.142 ns), the grade 160 MHz (6.25 ns), slack >= 0
     - +0.443 ns
     - R23
   * - hold at the fast and slow corners (50 ps)
     - slack >= 0
     - +0.093 ns, +0.304 ns
     - R23
   * - scan shift mode, 25 MHz, setup at the slow corner
     - slack >= 0
     - +1.345 ns
     - R23
   * - port budgets (west 3.2, north 3.9, east 2.9, ring 20 ns)
     - as the limits
     - met, the derivative's ports
     - R23
   * - outline
     - at most 1,644,600 um2, 3:2; the derivative at most 1,480,100 um2
     - 1,489.98 x 993.32 um, 1,480,027 um2, the derivative's pins
     - R23, the derivative's by construction (metal-only)
   * - utilization (cells over the core less the memories)
     - 56% +- 4%
     - 58.7%
     - R23, the derivative's by construction (metal-only)
   * - signal and grid layers
     - Metal1 to Metal5; grid Metal5, TopMetal1
     - met
     - R23
   * - static drop per rail
     - at most 3%
     - 0.115%
     - R23
   * - spares
     - 2% of cell area, 50 um reach
     - 17 spare cells in use, none added
     - R23
   * - throughput, worst-case events
     - at most 2,800 cycles
     - 2,311 cycles
     - R25
   * - power on the bench's workload run, typical corner
     - rev C and the derivative at most 32.6 mW (85% of rev B)
     - 23.35 mW
     - R23
   * - placed cells
     - about 31,000; the derivative 25,003 measured (planned about 24,500)
     - 25,003
     - R23, the derivative's by construction (metal-only)
   * - SRAM macros
     - 11; the derivative 10
     - 10
     - R23
   * - resolver loop reserve for rev B
     - at least 1.0 ns
     - 1.989 ns (at least 1.15 ns)
     - R23
   * - coverage, lines and branches
     - 90%
     - 99.5%, 98.5%
     - R23
   * - mutants caught, all and control
     - every one, or listed
     - 30 of 30, 20 of 20
     - R23
   * - DRC and LVS
     - clean
     - 0 markers, clean
     - R23
   * - metal-only change
     - no cell added, removed, moved or resized
     - 0, 0, 0, 0; XOR below Metal1 against the derivative's closure layout empty
     - R23
   * - equivalence, routed netlist to synthesized netlist (sign-off)
     - proved
     - proved, 3,630 of 3,630 registers paired, scan_en at 0, scan_out not compared
     - R23
   * - equivalence, routed netlist to RTL (sign-off)
     - proved
     - 66 of 3,630 registers by random cycles, not a proof
     - R23
   * - equivalence, routed netlist to RTL (project)
     - proved
     - proved against its patched RTL, LANES = 1, the same conditions
     - R23
   * - hand-off views against the block, both modes, every corner
     - within 20 ps
     - within 2.9 ps, pins equal to the derivative's
     - R24
   * - bound of the resets and of the paths between clk and ring_clk
     - below the shorter period: 7.0 ns, the grade 6.0 ns
     - 7.0 ns
     - R23
   * - clk tree nets across a memory, register arrival spread at the slow corner on the maximum-RC SPEF
     - none, at most 0.20 ns (aims of the grade)
     - 0 nets, 0.305 ns (open)
     - R23, the derivative's by construction (metal-only)
   * - global-route overflow before detailed routing
     - 0 (aim of the closure)
     - 1,327 tracks (open), the derivative's routes, 38 nets routed again
     - R23, the derivative's by construction (metal-only)
   * - density of A1, A2, A3 and B1, routed (the derivative's other regions in run R21)
     - about 65% (aim of the closure)
     - A1 50.3%, A2 70.8% (open), A3 55.0%, B1 65.8%
     - R23, the derivative's by construction (metal-only)

8.7 Release run
---------------

Run R24 builds a fresh clone with ``make signoff``, which now signs off all seven designs, and
``make handoff``, which builds and checks the views of all seven.

The clone was made from commit b23745e. Sign-off took 5,733 s and the hand-off 585 s, and both
exited 0. Every design gave SIGNOFF PASS (sma 30 checks passed, sma_revb 31, sma_160 30,
sma_revc 30, sma_revd 31, sma_1lane 30, sma_1lane_revb 31 with its record compared), and every
own check passed. ``signoff run signoff/sma_1lane_revb.toml --release`` on the same clone gave
SIGNOFF PASS.

The DEFs of rev A (33bb60d8...), rev B (f63d3a71...), the grade (7c9d37a5...), rev C
(f8d45d6f...), rev D (1d964018...) and the derivative (b27e150e...) are identical to release
1.4's, and rev B of the derivative's (753beb25...) to run R23's.

Rev B's views agree with the block within 2.9 ps in both modes at every corner, the
derivative's within 3.0 ps, and rev B's abstract has the derivative's 192 pins and 231 shapes
with 0 differences.

``make ci`` through ``.ci/run``, on a fresh clone of the same commit with an empty HOME, passed
its 30 steps in 8 min 12 s.

8.8 Open items
--------------

Rev B keeps the derivative's open targets, since it changes metal alone: the global-route
overflow of 1,327 tracks, A2 at 70.8% and the clock spread of 0.305 ns (section 7.4). The
following items of rev B are open or known as well.

- 93 of the 261 spare groups carry no flop, and no reach is claimed for the free spares, so a
  later change must measure the distance from its taps to the nearest free spare of each type.
- The broken copy midpass is caught only because the ROUNDS write of limit_raise lands inside
  pass 1 after its proposals. Ring gaps of 213 to 230 ring cycles catch it and 212 or 231 do
  not, so a change of the port timing could move it out of the window.
- Sign-off's RTL step leaves 66 of 3,630 registers to random cycles, and the project's proof is
  complete but does not pair registers one to one, since it leaves them free.
- The capture check holds rst_n released, so the core reset's clear of the two flops is covered
  by the core_reset run alone.

9 Release 1.6
=============

9.1 Content
-----------

Release 1.6 adds no design. It carries the coefficient-reset change into all seven designs of
release 1.5, and corrects the documents' worst-case event interval and ring outcomes (run R25).
The core reset cleared the registers that drive the coefficient memories' enable, write and
address asynchronously, so a reset that fell near a clk edge could move those pins inside the
memory's setup or hold window and spoil a coefficient word in use. Those registers are now
cleared at a clk edge (specification, section 24). Each design's signed-off routed database is
changed by one ECO script (``eco/coef_reset.tcl``) that rewires spare cells only, and each
design's sources take a patch (``eco/coef_reset.patch``, ``eco/coef_reset_revc.patch``). Rev A's
RTL and every earlier script stay as they are, so make rebuilds each layout of release 1.5 and
then the change on it. Each sign-off configuration now names the changed layout and sources,
with a frozen table against the layout it starts from.

9.2 Change
----------

The registers, spares and routes of each design are given in the following table (run R26). No
cell is added, removed, moved or resized, and every ECO stage left 0 route and antenna
violations.

================= =========== ======= ================= ==================
Design            Registers   Spares  Farthest spare    Nets routed again
================= =========== ======= ================= ==================
rev A             4           8       55.0 um           22
rev B             4           8       56.8 um           22
160 MHz grade     4           8       73.9 um           23
rev C             6           12      49.7 um           34
rev D             6           12      49.7 um           34
one lane          4           8       31.1 um           21
one lane rev B    4           8       31.1 um           21
================= =========== ======= ================= ==================

A coefficient write whose grant cycle a core reset falls in now completes, and its frame still
reports error (interface specification, section 5.2). Nothing else changes at the ports.

9.3 Sign-off and own checks
---------------------------

In run R26 all seven configurations gave SIGNOFF PASS with ``--record``, each with the frozen
table's 0 cells added, removed, moved or resized, and every own check passed. The figures are
those of specification section 24.5: setup and hold as in release 1.5 apart from the
derivative's setup, +0.448 ns (+0.443 before), and rev C's fast hold, +0.074 ns (+0.073). The
bench of the change passed on all seven changed sources and failed on its three failing inputs,
and the cone check passed on all seven changed routed netlists and failed on the two layouts
before the change. ``make handoff`` built and checked the views of all seven from the changed
layouts, within 3.6 ps of the block.

9.4 Release run
---------------

In run R27 a fresh clone of commit 968388d beside the lock ran ``make signoff`` in 110 min 29 s
and ``make handoff`` in 2 min 52 s, both exit 0. All seven designs gave SIGNOFF PASS with 31
checks passed each, the record compared against run R26's, and every own check passed. The
layouts of release 1.5 were rebuilt with their digests, and the changed layouts equal run R26's
(rev A 2b1b2887..., rev B cf3007b7..., grade 47ef17b9..., rev C e9c10677..., rev D 2b49a3ea...,
derivative 356c1827..., its rev B eeeb36f0...). The release's figures come from commit 968388d;
the commits after it change documents only.

9.5 Open items
--------------

The open items of release 1.5 stay. The change adds one weakness: its script and the cone
check accept a tie-high net through any number of inverters, and the script does not check that
the one reset net it finds is the core reset. In every design the net is the core reset's scan
bypass and the ties are even (run R26). The power windows, fill and density of the changed
layouts were not run.
