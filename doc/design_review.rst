.. ----------------------------------------------------------------
.. design_review.rst: findings of the plan review and their cover
.. ----------------------------------------------------------------

==========================================
Ushuaia-SMA design review
==========================================

1 Review
========

Before design work started, the plan was reviewed against the requirements alone. Concrete
cases were worked through it, its budgets were recomputed, and only faults shown by a failing
case were reported. Findings R1 to R13 come from the first review, and S1 to S5 from a second
review of the revised plan. The
specification was changed for every finding except R13. Section numbers refer to the
specification (Ushuaia-SMA specification).

Severity is high for a wrong output in ordinary operation or a plan that cannot close, medium
for a wrong output in a rare case or a plan that would block rev B, and low for a figure that
needed correcting. A row stays open until the test or run that covers it passes. The status is that of the
sign-off run at RTL freeze (run R06), in which the testbench's ten runs passed on the RTL and,
from random and all-ones starts, on the synthesized and the final netlists.

2 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 24 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A fibre segment proposes in round 2 from state read before its round 1 result was written,
       meets its own entry through the bypass, ties and loses, so it ends unmatched while the table
       names it holder.
     - high
     - A round's proposers are fixed at its start, a fibre segment is pending from proposal to
       write, and a round starts after the previous round's last write (section 7.3).
     - +test=resolver (one fibre segment over four rounds, three equal fibre segments on two
       upstream segments), against the model
     - passed
   * - R2
     - A sweep reads an entry in an idle cycle, sees an old tag, and erases a holder written one
       cycle later, so two fibre segments match one upstream segment.
     - high
     - The sweep never reads. It writes two entries blindly between the last write of one event
       and the first read of the next (section 7.3).
     - assertion in every run that no upstream index appears in two matches of an event,
       +test=wrap with over 300 small events
     - passed
   * - R3
     - The ownership SRAM powers up random, and an entry that happens to carry the first event's
       tag beats a real proposal.
     - high
     - All 256 entries are written with tag 255 after every core reset, before the first
       proposal, and the tag starts at 0 (section 7.3).
     - sign-off gate-level runs from random and all-ones starts, +test=core_reset with a reset
       in the first event
     - passed
   * - R4
     - A core reset leaves the west stream one bank ahead, and the window pairs every later event
       with the wrong partner without a flag.
     - high
     - Banks pair by event number. A truncated or older bank is discarded with a flagged trailer
       (section 3).
     - +test=core_reset at several skews between the ports, +test=errors with a lost
       end-of-event word
     - passed
   * - R5
     - With match_ready low for a long time, a free-running resolver starts the next event and
       overwrites fibre state that the output still reads.
     - medium
     - Resolver and output are one stage, which frees the candidate bank and fibre state only
       after the trailer (section 7.2).
     - +test=random with long random back-pressure on the east port, against the model
     - passed
   * - R6
     - A ring coefficient read takes lane 0's memory while the lane stalls, and the lane captures
       another bin's coefficients for its pair.
     - medium
     - The access puts a bubble in the lanes' address stage only, later stages advance, and the
       ring read has its own register (section 8.3).
     - +test=registers with coefficient reads and writes during traffic, against the model
     - passed, see note
   * - R7
     - A ring write pending across a core reset is executed after the reset, while the ring side
       reports an error.
     - medium
     - The core reset sets a flag that aborts the access with an error, and the request detector
       leaves reset as "request seen" (sections 8.2 and 9).
     - +test=core_reset with short and long pulses during ring reads and writes, and an access in
       the first cycle after each reset
     - passed
   * - R8
     - If rev A writes only on a win and compares chi-square and index alone, synthesis removes the
       stored stations, and rev B must rebuild them inside the one-cycle loop.
     - medium
     - Every proposal writes the full entry back, so the stations pass the read register and both
       bypass registers (sections 7.3 and 15.3).
     - structure check of the rev A netlist in the flow, rev B timing at the slow corner in its
       sign-off
     - rev A passed, rev B open
   * - R9
     - The lanes fill channel B1 to 84% before spares and trees while other channels stay at 9% to
       35%, and the macro column overruns the core.
     - high
     - Channels are sized at about 60% local density, the core is about 1,620 x 1,080 um, and the
       lanes take B1 and the corridor beside it (section 13).
     - density per region and congestion map of the trial placement, in the run records
     - passed
   * - R10
     - 125 spare groups cannot put a group within 50 um of every row point, which needs at least
       162.
     - medium
     - About 220 groups on a grid of about 70 um fitted to the channels, about 1,800 cells
       (section 15.1).
     - spare-distance script on the placed and routed design
     - passed
   * - R11
     - The sign-off figure utilisation_pct counts the macros, so the planned core reads 73%, and
       56% on that figure would need a core of about 2.3 mm2.
     - medium
     - Utilization excludes the macros and is measured by the project's own script. The command's
       figure is only reported (section 16.1).
     - utilization script, in CI and in the sign-off run
     - passed
   * - R12
     - The cell table leaves out trees (about 1,300 cells), hold cells at SRAM inputs (350 to 700)
       and spares (1,800), so the real count exceeds the plan.
     - low
     - The table carries these lines, and LANES is set at the first synthesis to come nearest
       31,000 placed cells (section 16.6).
     - cell counts recorded at the first synthesis and at placement
     - passed
   * - R13
     - The chip top's own drop adds to the block's 3%.
     - low
     - None. The block is one level, 3% per rail is its own limit, and the integration notes state
       the feed model and the chip top's share.
     - sign-off static drop with feed points at the assumed TopMetal2 crossings
     - passed
   * - S1
     - A core reset truncates upstream event 42 while fibre event 42 is whole. Each bad bank left
       its own trailer, and a bank discarded before the numbers were compared left its trailer
       after that of event 43.
     - high
     - Event numbers are compared first, modulo 256. On a mismatch only the older bank is
       discarded, and on equal numbers with either bank bad both are discarded with one trailer
       (section 3).
     - +test=core_reset, +test=errors, +test=wrap
     - passed
   * - S2
     - Synthesis merges chi-square equal, index lower and the select into one compare, so rev B
       finds no net to rewire and must rebuild the compare from spares inside the loop.
     - medium
     - The three are built as separate kept nets, and spare groups with XOR2 cells stand beside
       the resolver loop (sections 7.3 and 15).
     - structure check of the rev A netlist in the flow, spare-distance script, rev B's ECO
       stage and sign-off
     - passed (rev B in run R08)
   * - S3
     - A short core reset aborts a ring write, but the core's request synchronizer leaves reset at
       0, sees the request that is still high, and executes the write.
     - medium
     - Both flops of the core's request synchronizer reset to 1 (section 8.2).
     - +test=core_reset with short pulses during ring writes
     - passed
   * - S4
     - The core-reset flag, set asynchronously, was used in the ring domain directly, so its
       release could reach ring registers in different cycles or leave one metastable.
     - medium
     - A two-flop ring_clk synchronizer comes before any use. The flag clears after the
       synchronized copy has aborted the access and the core reset has ended (section 9).
     - sign-off crossing check, +test=core_reset
     - passed, see note
   * - S5
     - With the east port stalled, the next event's window overflow set the sticky bit before the
       previous trailer was formed, so that trailer reported a later event's overflow.
     - medium
     - The bit is set from the per-event flag when that event's trailer is formed and is included
       in that trailer. Writing 1 clears it, and a set wins over a clear (section 15.2).
     - +test=window on the rev B RTL and netlist (phase s5)
     - passed (run R08)

3 Notes
=======

R6 is covered by +test=races. A coefficient write to a bin that the pairs in flight use takes
effect at one pair boundary, which the interface leaves free, so the model gives the outcome of
every boundary and the testbench checks that each event matches one of them.

S4 is covered by the testbench's short and long core-reset pulses. The sign-off crossing check
takes the core-reset flag's crossing on its written reason, because the flag holds its own
value and so is not a plain synchronizer stage, and it does not check that structure.

R8 and S2 are covered for rev A by the script that checks the final netlist for the compare's
separate nets and the stations in the read and both bypass registers, and for rev B by the ECO
stage, which built the station compare from four spare cells beside the compare, and by rev B's
sign-off at the slow corner. S5 is covered by rev B's testbench on the RTL and on the final
netlist.

A further point, not a fault, is that every net between the south edge and the rest of the block
passes the corridor's foot between O and C3, 53 um wide on the fitted outline. Rev A's final
floorplan (section 13.5) moves C3 to the south edge and band B4 away, so only the south pins'
nets use the foot.

4 Review of rev B
=================

Before rev B was built, its plan (specification, sections 15.2 to 15.5, and the patch) was
reviewed by one reviewer who had no part in it, against the requirements alone. Concrete cases
were worked through it on rev A's routed netlist of run R06: the spares of each type within
reach of the loop and of the registers, the loop's slack with the new cells and wires, the
sticky bit's set, clear and read in one cycle, a stalled east port and case S5, the tie cells,
scan and reset of the register used, and the mapping against the patch's logic. The reviewer
ran small scripts over the netlist and layout only, and no timing, extraction or equivalence
tool. No finding was serious. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Finding
     - Severity
     - Test or run that covers it
     - Status
   * - B1
     - The plan called set_n an existing NAND. It is an AOI22 of the trailer state by bank with
       each bank's WINDOW_OVERFLOW flag, numbered by synthesis, so it can be found only by its
       structure or function.
     - low
     - The ECO script finds it by structure and stops unless it is found once; rev B's
       equivalence proof against the patched RTL (section 15.5 corrected).
     - passed (run R08)
   * - B2
     - Section 15.3 said the write decode of STATUS bit 1 exists and is kept. Only the STATUS
       write strobe exists, unkept, and bit 1 of the write data is a register.
     - low
     - As B1; the script finds the strobe as the input that clears ORDER_ERROR with bit 2
       (section 15.3 corrected).
     - passed (run R08)
   * - B3
     - With the nearest spares, the sticky bit's nets reached 600 to 700 um from one NAND2 and
       trailer bit 19 came near its setup limit.
     - low
     - The ECO script forms next at both ends and carries the crossing signal by spare buffers
       along the east strip; rev B's sign-off setup and slew at out_data[19], skid_data[19] and
       the register's D.
     - passed (run R08)
   * - B4
     - Section 16.5 counted one gate level more in the loop; the index_lower path gains two MUX2.
     - low
     - Section 16.5 corrected; rev B's loop slack at the slow corner (check-loop on rev B).
     - passed (run R08)
   * - B5
     - Section 15.1 gave about ten gates for the station compare and two grid lines in A3; the
       plan uses four cells and A3 has three lines.
     - low
     - Section 15.1 corrected.
     - closed
   * - B6
     - Nets that lose a pin (the register's old tie net, index_lower, the register's output and
       the groups' tie nets) must be routed again, or an old branch stays on a moved pin.
     - low
     - The ECO stage routes again every net whose pins changed, the old ones included; rev B's
       LVS and routing check.
     - passed (run R08)

The reviewer did not work the antenna exposure of the new long nets, the slew limit, hold at the
fast corner, the SRAM setup times or scan capture of the sticky register. Rev B's sign-off covers
each of them except scan capture, which no sign-off check judges.

5 Review of the 160 MHz grade
=============================

The grade's plan (specification, section 19) was reviewed by one reviewer who had no part in
it, against the requirements alone. The reviewer worked the worst west input path at the slow
corner, back-to-back proposals to one segment on equal chi-square at 6.25 ns, hold at the fast
corner with the new tree, the crossings' bound against the synchronizers and the settle window,
the spares' reach after the re-plan, and the memory read paths against the period, by hand and
from the section's figures alone. Every table of section 19 recomputed as given. The cases found
in planning the grade (G1 to G5) stand with the reviewer's findings (F1 to F7) in the following
table. The status is that of run R12.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none, and the test or run that covers it
     - Status
   * - G1
     - At 6.25 ns up_valid's path to the skid's out_data[9] takes 2.972 ns of the 2.835 ns
       inside the block, because the pin drives the load enables of 96 skid registers through a
       tree of three levels. Balancing the tree recovers about 0.075 ns.
     - high
     - The west and north ports enter a port register with no enable and a three-entry buffer
       (section 19.3). Rev B's layout retimed at 6.25 ns (``make g160-retime-revb``, run R10),
       the grade's port slack (``make g160-port-slack``, +1.778 ns west, +0.951 ns north), the
       unit bench with the buffer full and the extra beat in flight (``make check-skid``) and
       its broken copy (``make check-skid-bad``).
     - passed
   * - G2
     - The loop check's 1.0 ns reserve served rev B's spare-cell change, and the grade's loop has
       the tie-break in the RTL, so the reserve must be derived again.
     - medium
     - 0.55 ns: one spare MUX2 level and its wires to a group and back along the grid (section
       19.4, with F2). The loop check on the grade with its sign-off parasitics: +1.128 ns.
     - passed
   * - G3
     - The chip top's paths to rst_n and ring_rst_n and between clk and ring_clk carry no bound
       in the views, and a bound of 7.0 ns would exceed the reset and crossing budget at 6.25 ns.
     - medium
     - The grade's constraints bound them to 6.0 ns, and its integration notes (section 11) ask
       the chip top for the same bound. Sign-off's crossings and exceptions checks with 6.0 ns
       bounds.
     - passed
   * - G4
     - Release 1.0.1's register arrival spread was 0.369 ns on the maximum-RC SPEF, against the
       aim of 0.20 ns, with tree nets routed round memory strips.
     - medium
     - A tree in channels, balanced with the flow's own wire values (section 19.8). The skew
       check on the maximum-RC SPEF: 0.199 ns. The crossing check: no tree net across a memory,
       and its bad input, rev A's layout, fails with 38.
     - passed
   * - G5
     - CI runs two equivalence proofs, and one took 18.6 minutes on a loaded machine, which
       would take CI far past 20 minutes.
     - low
     - The two proofs run side by side, each with a budget of 1,200 s, and a proof that runs out
       of it fails. The CI run of the release (run R12).
     - passed
   * - F1
     - A memory whose clock arrives at the late end of the registers' spread, feeding a capture
       register at the early end, leaves no time for the read path's wire, and the worst path's
       +0.038 ns could not be rebuilt from the section's figures.
     - medium
     - Section 19.5 gives the worst read path step by step, the 0.041 ns of common clock path
       included. The tree is not given per-memory targets, because an earlier memory clock takes
       hold time from the memories' inputs, which need about 1.0 ns at the slow corner. Sign-off's
       setup check at the slow corner judges every read path.
     - passed
   * - F2
     - The reserve counted the 50 um reach as the wire's length, but wires are routed along the
       grid: from a point 47 um from a group the route is up to 66 um each way, so the reserve is
       0.544 ns and not 0.50 ns.
     - low
     - The reserve is 0.55 ns (section 19.4). The loop check on the grade.
     - passed
   * - F3
     - 15 of the 253 spare flops sit on leaves that clock no register of the design, and the
       spare check only notes it.
     - medium
     - None. The tree is built after the spares and clusters its leaves over all registers, so
       such a leaf is a leaf of the balanced tree, and its flops are inside the measured spread
       (section 19.9). Moving them onto full leaves would break the fanout limit of 8.
     - open as noted
   * - F4
     - Section 19.3 said that no port pin drives anything but a register's D input, but the valid
       bit takes valid AND ready.
     - low
     - Section 19.3 corrected. The port slack report times the gate.
     - closed
   * - F5
     - The spare pitch of 66 um for one group in B2 costs about 28 groups in channels that are
       already over the density aim.
     - low
     - None. The grid stays one rule for the whole block. It costs 23 groups more than rev A's,
       and the utilization stays inside its tolerance (59.5%).
     - closed
   * - F6
     - Section 19.4 did not say who wins back-to-back proposals on equal chi-square and equal
       stations.
     - low
     - Section 19.4 states rev B's rule of section 15.2 (more stations, then the lower fibre
       index). The resolver case's back_to_back phase and rev B's tie-break phases in the
       grade's bench at 6.25 ns.
     - passed
   * - F7
     - Section 19 gave no hold slack at the slow corner and no slack at the output ports.
     - low
     - Sections 19.3 and 19.8 give them: hold +0.141 ns at the slow corner, outputs +0.986 ns and
       more.
     - closed

The reviewer could not check from the two documents the 150 ns and 265 ns of the settle window,
which section 8.2 derives, the synchronizers' failure rate, for which no figures are given, the
tie cells' share of the area, and hold at the new port registers. Sign-off's hold check covers
the port registers at both corners.

6 Review of rev C
=================

Rev C's plan (specification, section 20) was reviewed by one reviewer who had no part in it,
against the requirements alone. The reviewer worked the held coefficient word against ring
reads, writes, core resets and bank swaps, each gate's enable against the cycle in which its
registers' data arrive, resets, scan shift and capture, the pulses between units while a unit
is gated, the budget's arithmetic and the loop reserve, from the section's figures alone. The
cases found in planning (C1 to C5) and the reviewer's findings (V1 to V7) are given in the
following table, each with its failing case, the fix and the test or run that covers it. The
status is that of run R15.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none, and the test or run that covers it
     - Status
   * - C1
     - A power run named by its test alone runs the bench on the root's workload case, which is
       rev A's: its trailers of events 110 to 112 expect the sticky bit clear and its STATUS
       read expects 0x0001, where rev B's function gives bit 19 set and 0x0003. The run fails,
       and it is not the run that gave rev B's 38.34 mW.
     - high
     - The power run is the bench's default workload run with rev C's own case file, rev B's
       case written again by rev C's model, over its whole length, and rev C's configuration
       sets no window on it. Windows have configurations of their own. The cases' stimulus
       lines are rev B's (digests in run R14). Sign-off's power check on rev C: 27.84 mW.
     - passed
   * - C2
     - A ring coefficient read grants every lane's memory at the ring's bin, and the read data
       register then holds that bin's word. The workload reads bin 41 during events while the
       lanes hold bins 0 to 30, so the next pair of the held bin, with the enable low, is
       weighted with bin 41.
     - high
     - Every grant, read or write, whatever its bin, clears the held bin in every lane, and so
       does a core reset (section 20.4). The lane's unit bench puts a ring read and a write,
       to the bin in use and to another bin, and a core reset between two pairs of one fibre
       segment and checks every chi-square against the formula (``make revc-check-lane``). Its
       broken copy, which clears on writes only, fails with chi-square mismatches
       (``make revc-check-lane-bad``). The locked bench's workload run on rev C's RTL and
       netlists.
     - passed
   * - C3
     - The candidate bank's credit returns as a one-cycle pulse through the sort into the
       window's credit count, and the sort's event valid goes to the resolver likewise. With
       the window and sort gated while idle, a credit returned during an east stall is lost,
       and the next event never starts.
     - high
     - Pulses, valid flags and the credit count stay on the free-running clock, and only data
       registers are gated (section 20.6). The sort's unit bench returns credits for both
       banks while no lane result arrives (``make revc-check-sort``), and its copy with the
       credit register on the sorted results' gated clock loses them
       (``make revc-check-sort-bad``). The bench's window and workload runs on copies with the
       credit register or the window's credit counter on a gated clock end with the watchdog,
       the window run in phase bounds before its east-stall phase, and pass on rev C
       (``make revc-bench-broken``).
     - passed
   * - C4
     - After a core reset the resolver writes all 256 ownership entries in 128 cycles before
       READY. Gated while idle, nothing wakes it, and the core_reset run's STATUS read expects
       READY and reads 0.
     - high
     - The initialization, the tag and READY stay on the free-running clock (section 20.6).
       The core_reset run passes on rev C's RTL and netlists in sign-off. On a copy with them
       on a clock that runs only while an event is pending, the core_reset run fails its
       STATUS read in phase ring, about 326 cycles after the reset ends
       (``make revc-bench-broken``).
     - passed
   * - C5
     - With SCE on scan_en alone, a gate passes the capture edge only when its own enable,
       decoded from the shifted state, is high, so a capture pattern that leaves the enable low
       sees the register hold.
     - low
     - Capture patterns for a gated register open its gate, and a pattern with the gate closed
       checks the hold (section 20.7). The capture check on rev C's routed netlist covers the
       sticky register and four registers behind rev C's gates, and checks that every gate's
       test pin comes from scan_en (``make revc-check-capture``). With the control gate's enable
       tied low only CUT fails, and with its test pin tied low the patterns are refused
       (``make revc-check-capture-bad``).
     - passed
   * - V1
     - A win changes two fibres, the proposer and the displaced holder. With the fibre state's
       group gate opened for the proposer's group alone, fibre 9 (group 1) displacing fibre 2
       (group 0) leaves fibre 2's held flag set and its pointer unchanged, so both send a match
       for one upstream segment.
     - high
     - The RTL opens the holder's group as well, from the result registers, so the enable stays
       off the loop. Section 20.5 now says so. Rev C's resolver case displaces a holder of each
       of the 16 groups by a proposer of another group, in round 1 and round 2. The bench's
       resolver and workload runs fail on a copy that opens the proposer's group alone, and the
       resolver run on a copy in which group 15 alone loses the holder's term
       (``make revc-bench-broken``, copies holder and holder15). The sign-off mutant check
       catches that term stuck at 0 (run R15).
     - passed
   * - V2
     - The sort's kept candidates load only on an ordered result, so after a segment with three
       candidates, a segment with none writes its word while the kept registers still hold
       the first segment's fields, where section 6 asks for 0.
     - medium
     - None in the RTL: the word's fields are formed from the kept and ordered entries through
       their valid flags, which are on the free-running clock and are cleared at every
       segment's last cycle, so a segment with no candidates writes 0. Section 20.5 now says
       so. The sort's unit bench has a segment with no candidates and one with some dropped by
       the cut after full ones (``make revc-check-sort``).
     - passed
   * - V3
     - A reserve of 1.0 ns does not cover a change of rev B's size: its select and tie take two
       spare groups in the loop, at about 0.55 ns each with the wires at the 66 um pitch.
     - medium
     - The reserve is 1.15 ns, two spare levels and 0.05 ns of margin (section 20.8). The loop
       check on rev C's routed layout with sign-off's parasitics: 1.507 ns (run R15).
     - passed
   * - V4
     - K0 and K1 at 0.29 mW together do not follow from 39.4 pJ for each enabled cycle and 0.5
       pJ for each idle one, and rev B's 4.68 mW leaves nothing for the idle cycles.
     - low
     - Section 20.2 gives the check's figures as measured (2.341 mW with the enable high in
       10,943 cycles, about 39 pJ an enabled cycle with the idle ones counted in) and section
       20.3 K1's count (510 cycles, the ring's reads included). Run R13.
     - closed
   * - V5
     - The ownership table's row gave 2,010 enabled cycles against 2,189 writes, because the two
       ports were counted as one.
     - low
     - Section 20.2 counts each port on a row of its own. Run R13.
     - closed
   * - V6
     - The budget's figures and text disagreed by rounding, the sizing row was credited with a
       change that rev C does not make, 85% of 38.34 mW is 32.589 mW, and the candidate banks'
       extra reads were not counted.
     - low
     - Section 20.3 gives the figures to 1 uW, marks the sizing row as not made, states the
       goal as 85% rounded to 0.1 mW, and gives the candidate banks' 3,625 extra reads (about
       0.8 mW) with the reason they stay.
     - closed
   * - V7
     - Section 20.4 cited the wrappers' section for the ring grant.
     - low
     - It cites section 8.3.
     - closed

The reviewer could not check from the documents which registers rev A's 24 gates cover, the
cycle in which the fibre state is updated against the ownership write and the next round, the
clock tree's split between idle and busy windows, whether rev C's spare flops sit on gated
leaves, rev C's utilization, and which model gives rev C's expected responses. The expected
responses come from rev B's model, copied with the sources, and the tree's power by window, the
spare flops' leaves and the utilization are figures of runs R14 and R15.

7 Review of rev D
=================

Rev D's plan was reviewed by one reviewer who had no part in it, against the requirements
alone. The reviewer worked the eight output bits of match words and trailers, the count's path
from the resolver to the output register, its clear against passes, discards, stalls and core
resets, the proof of a netlist whose new registers are spares, the spares that remain and the
frozen table (D1 to D6). Section 21 as written was then reviewed against the requirements alone
by a second reviewer who had no part in it, by hand from the section's figures (W1 to W11). The
findings are given in the following table, each with its failing case, the fix and the test or
run that covers it. The status is that of run R17.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none, and the test or run that covers it
     - Status
   * - D1
     - Trailer bits 18:11 are chi-square bits 6:0 and stations bit 1 of every match word. Rev C
       forms the output word as one select on the trailer state with constant 0 in those bits,
       so a count driven onto those nets, as rev B drove bit 19, leaves in match words too: a
       match with chi-square 0x0A7 carries the count in bits 18:12.
     - high
     - A MUX2 behind each of the eight gates where synthesis formed the select, found by
       structure and each exactly once (section 21.4). Every match word of every run is checked
       at the ports by the locked bench on rev D's RTL and, in sign-off's gate-level runs from
       four start states, on its synthesized and routed netlists. A copy that adds the count to
       the match words fails the resolver run on its first match word
       (``make revd-bench-broken``, copy noselect).
     - passed
   * - D2
     - A count beside the resolver in A3 and the trailer register in B3: the step from 127 to
       128 takes the decode, a crossing of about 800 um and a ripple of 17 levels, at least 6.4
       ns against 5.8 ns.
     - high
     - The count is kept beside the output register, and the pulse is registered in the
       resolver and again beside the count, so the crossing and the ripple each have a cycle
       (section 21.3). The count is complete four cycles before the earliest trailer. Slack
       through the spare flops and the trailer muxes on sign-off's parasitics: setup +1.895 and
       +0.930 ns at the slow corner, hold +0.310 and +0.408 ns at the fast corner
       (``make revd-slack``). The resolver run's early_trailer phase loads trailers as early
       as the resolver allows, and a copy whose increment is five cycles late fails there
       (copy late). A count one to four cycles late is not seen at the ports.
     - passed
   * - D3
     - The start of an event has no signal of its own: the pass start also starts rounds 2 to
       4, so a count cleared there reports 0 for any event that reaches round 2. Cleared only
       from idle, a discarded event goes straight to its trailer with the last event's count.
     - high
     - The count clears at the release after the trailer has left, where the fibre state
       clears, and on a core reset (section 21.3). The errors run's proposers phases send a
       discarded event after one with 128 proposers, events with none, an event of three
       rounds and a stall on a trailer, and the core_reset run a reset with a count of 128 in
       the output. Copies cleared at each pass start, cleared only from idle, and without the
       core reset fail (copies passclear, idleclear, noreset).
     - passed
   * - D4
     - The count's registers have RTL names in the patched RTL and spare names in the routed
       netlist, so a proof that pairs registers by name leaves the next state of the output
       bits unproved.
     - high
     - The flops keep their spare names. The project's proof leaves registers free and is
       complete: rev D's routed netlist against its patched RTL, EQUIVALENT with a checked
       certificate (``make revd-equiv``). With two count bits exchanged at the trailer muxes
       the proof does not pass (``make revd-equiv-bad``, no relation found). Sign-off's netlist
       proof pairs all 4,033 registers with the synthesized netlist's, the spare flops
       included, and its RTL check passes with 138 of 15,007 compare points on random cycles,
       the lanes' extrapolation, as in earlier revisions (run R17).
     - passed
   * - D5
     - The reach of the spares that remain is either not measured, because the spare check
       counts used groups, or not met, because a used group leaves a hole of 66 um.
     - low
     - The free spares are given by type and region, and no reach is claimed (section 21.6).
     - closed
   * - D6
     - The plan's frozen list left out TopMetal1 and TopMetal2, so the grid's straps would not
       be held.
     - low
     - Rev B's frozen table, started from rev C's final DEF, TopMetal1 and TopMetal2 included.
       Sign-off's frozen check passes (run R17).
     - passed
   * - W1
     - Section 21.4 said that every spare flop of rev C is on an ungated leaf, while section 20.9
       said that spare flops take the clock of the registers around them, gated ones included.
       A count flop on a gated leaf would lose an increment while its gate is closed.
     - high
     - No spare flop of rev C is gated: the spare script lends a gated register's ungated net
       ahead of its gate, and a trace of all 253 flops' clocks in rev D's netlist finds 245 on
       clk and 8 on ring_clk, none behind a gate. The ECO script takes only flops whose clock
       traces to clk through buffers and inverters. Sections 20.9 and 21.4 say so, and 21.8
       gives 10 of 10 used flops on ungated clk leaves. Sign-off's netlist proof compares the
       registers' clocks.
     - closed
   * - W2
     - Rev D changes the D input of ten scan flops and the reset of nine, and no check captures
       them in scan: with q = 0111_1111 and proposer_pulse_east = 1 shifted in, one capture
       edge gives 1000_0000 in rev D and 0 in rev C.
     - medium
     - The capture check loads the count, the pulses and the state around them by shift and
       checks one capture edge against the routed netlist's logic in 15 cases: the full
       ripple (7f to 80), each carry from 00 to 3f, a hold, the release's clear, a proposal in
       rounds 1 to 4 and the pulse's crossing, 32 captures and 787 checks in all with rev C's
       (``make revd-check-capture``). On rev C's netlist the same patterns fail 51 checks, all
       on the ten flops where a 1 is expected (``make revd-check-capture-bad``). The core
       reset's clear is not captured, because the bench holds rst_n released in scan mode.
     - passed
   * - W3
     - Section 21.1 keeps every target of section 20, but 21.8 left out the spares' share and
       reach, overflow, the arrival spread, the spare flops' leaves and the event interval, and
       21.6's hole of 66 um holds only for a group alone. The count's groups lie side by side
       in B3.
     - medium
     - Section 21.8 gives every figure of section 20.10, and 21.6 the reach of the free spares of
       each type, up to 183 um for flops in B3 (``make revd-spare-reach``).
     - closed
   * - W4
     - The count was said to take eight inverters, but c\ :sub:`7` has no load, so seven are
       used, and the MUX2 rows gave no pins.
     - low
     - Section 21.4 gives seven inverters and each MUX2's select and data pins.
     - closed
   * - W5
     - Section 21.3 put the count's last increment and the last result in the same cycle and
       still called them four cycles apart, and did not say at which edge read_valid loads.
     - low
     - Section 21.3 names the edges: proposer_pulse and read_valid load at the same edge, the
       count holds a proposal from t + 3 and the earliest trailer is formed in t + 7. A copy with
       the increment five cycles late fails the bench, and four cycles late passes (R17).
     - closed
   * - W6
     - The reason given for keeping the count beside the output register did not hold, since a
       count beside the resolver with a registered output would also meet timing, and the
       resolver's place disagreed with section 13.2.
     - low
     - Section 21.3 gives the reason (one pulse and the clear cross instead of eight bits, each
       a chain of buffers) and the place of the resolver's registers.
     - closed
   * - W7
     - A check that every phase's trailers differ from a count that a core reset does not clear
       cannot pass, because that fault shows only after a reset.
     - low
     - Section 21.7 gives the generator's check as written in it: each broken count against the
       phases named for it.
     - closed
   * - W8
     - The results table named rev C's shift setup figure as shift recovery, and did not give
       the recovery and removal of the resets that rev D moves.
     - low
     - Section 21.8 names the check as sign-off gives it and adds func recovery and removal.
     - closed
   * - W9
     - Sections 21.1 and 21.7 disagreed on whether the stimulus lines are rev C's.
     - low
     - Section 21.1 defers to 21.7: rev C's lines first, unchanged but for three watchdog limits.
     - closed
   * - W10
     - The release tap's name bank_release is also the window's.
     - low
     - Section 21.4 names the resolver's register. The script searches below u_resolver.
     - closed
   * - W11
     - Section 21.7 named three proof steps and gave two results.
     - low
     - It gives sign-off's RTL step too (138 of 15,007 points on random cycles).
     - closed

Two of the broken copies fail first on rev C's phases of the same run, because the bench stops
after 20 errors: idleclear in the discarded event 11 of the errors run and the copy with rev C's
tie-break in rev B's chain events. They do not show on their own that the proposers phases and
the holder_ties phase catch those faults.

8 Review of the one-lane derivative
===================================

The derivative's plan was reviewed by one reviewer who had no part in it, against the
requirements alone. The findings (L1 to L5) cover the nets that must pass each memory band, the
way LANES reaches the bench, synthesis and the proofs, the width beside the memory columns, the
cell limit and the binding column. They are given in the following table, each with its failing
case, the fix and the test or run that covers it. The status is that of run R21.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none, and the test or run that covers it
     - Status
   * - L1
     - The nets that must pass a memory band outnumber the vertical tracks beside it. From the
       synthesized netlist, 436 nets cross the C0-C3 band at C1 and C2, against 328 tracks on
       Metal2 and Metal4 (196 after the router's reductions) in the 78.72 um left beside the
       columns (run R19).
     - high
     - The nets are counted at each cross-section before the outline is fixed. The strip beside
       C0 to C3 has no rows, the corridor and strip are sized for at most about 60% of the
       vertical tracks, and the memory bands of the two columns lie at different heights
       (section 22.3). The cross-section count in netlist and placed modes (runs R19 and R21) finds every
       band within 60% of its tracks except the 54 um where U0 and C0 share a height (211 nets,
       108% of the adjusted tracks). The global route before detailed routing overflows by
       1,327 tracks there, and detailed routing is clean (run R21).
     - open (overflow, shared height)
   * - L2
     - With LANES = 1 given only to the build, the top's default of two lanes stays in the bench
       and in sign-off's RTL check, which then verify two lanes while the layout holds one.
     - high
     - The top's default is patched to 1, and synthesis and the project's proof are given
       LANES = 1. The floorplan check finds ten memories and no second lane
       (``make l1-check-floorplan``), and fails on rev D's two-lane netlist with "g_lane[1] has
       3,898 instances" and "11 found, 10 planned" (``make l1-check-floorplan-bad``). The bench
       gives 2,078 cycles an event on the one-lane RTL and on its netlists in sign-off's
       gate-level runs (run R21).
     - passed
   * - L3
     - The width left beside the columns is 78.8 um, not about 85 um.
     - low
     - Section 22.2 gives 78.72 um (run R19).
     - closed
   * - L4
     - The limit of 49,000 cells does not tell one lane from two.
     - low
     - None in the limit. L2's floorplan check is the guard.
     - passed
   * - L5
     - The east is the binding column, and a region above the aim of about 65% was given
       without its cause.
     - low
     - The ring interface, registers and pair issue were planned in the west, and every region
       above the aim is listed with its cause (section 22.6, ``make l1-check-density``). The
       placer put the registers and ring interface in B1, beside K0 and the lane, because A1
       has only 35 to 45 um of rows between F0 and F1. A2 ended at 70.8%, above the aim of about
       65% (run R21).
     - open (A2's density)

9 Review of rev B of the one-lane derivative
============================================

Rev B of the derivative was planned for release 1.5, and its plan was worked through on
concrete cases by one reviewer. The findings (E1 to E6) cover the layout that the ECO stage
starts from, the cycle in which the flag is loaded, the place of the register unit, the clock and
reset of the spare flops, the flag's definition and the lane count. They are given in the
following table, each with its failing case, the fix and the test or run that covers it. The
status is that of run R23.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none, and the test or run that covers it
     - Status
   * - E1
     - The plan's ECO stage loaded the derivative's final layout, the route stage's output. The
       signed-off layout is the one that the closure stage writes, with 57 cells more (56 hold
       buffers and one capacitance buffer, run R23), so rev B built on the final layout lacks
       them, and a frozen table and an XOR started from that same layout do not show it.
     - high
     - The script, the frozen table's start and the XOR take the closure layout, and the flow's
       ECO stage takes its input layout as a setting (ECO_INPUT, section 23.1). Sign-off's frozen
       check passes 9 of 9 with 0 cells added, removed, moved or resized against the closure
       DEF, and the XOR against the closure GDS is empty below Metal1 (``make l1b-check-xor``).
       On a copy started from the final layout the XOR fails on Activ, GatPoly, Cont and further
       layers, the closure stage's 57 cells (``make l1b-check-xor-bad``), and sign-off's frozen
       check of the configuration fails too (``make l1b-frozen-from-final``, run R23).
     - passed
   * - E2
     - A flag formed from round_number, round_proposed and ROUNDS is wrong. Loaded one cycle
       after the rounds end, where table_sweep is high, it finds round_proposed cleared, so an
       event whose last pass proposed carries 0. Set by a proposal while round_number is at or
       over ROUNDS, it sets in the middle of a pass, so an event whose ROUNDS is raised during
       pass 1 and whose rounds then end on an empty pass carries 1 where the definition gives 0.
     - high
     - The flag is loaded from round_proposed in the cycle of start_sweep, the exit from the
       rounds, and from nothing later, and neither round_number nor ROUNDS enters it (section
       23.3). The resolver run's phases limit_rounds0 to limit_rounds3 and limit_exit and the
       races run's limit_raise and limit_lower pass. The copy loaded one cycle late fails the
       resolver run with a trailer of chain_rounds0 that differs in bit 10 alone, and the copy set
       in the middle of a pass fails the races run in limit_raise with words that match none of
       the event's outcomes (``make l1b-bench-broken``, copies late and midpass, run R23).
     - passed
   * - E3
     - The plan put the register unit in A1. The landed floorplan puts it with the ring
       interface at the height of B1 (section 22.3), with the candidate banks' band between it
       and the event control in B3, so the flag must cross about 1,300 um to the sticky flop.
     - low
     - The spares are chosen from the landed layout, and the one net that crosses is reported
       (section 23.6). The sticky flop lies 17.4 um from LIST_OVERFLOW, the crossing route report
       gives the chain in the corridor on Metal2 to Metal5 (``make l1b-crossing-route``), and
       the crossing has a setup slack of +2.890 ns at the slow corner and a hold slack of +0.954
       ns at the fast corner (run R23).
     - passed
   * - E4
     - A spare flop copies the clock and reset of the nearest register, so a spare beside the
       ring interface can be on ring_clk with the ring reset. A sticky flop there would take
       the set from the clk domain unsynchronized and keep its value over a core reset.
     - low
     - The script takes only flops whose clock traces to the clk port, and moves a used flop's
       reset onto the core reset tree where it is not there already (no reset moved). Sign-off's
       crossing check passes, the capture check of the two flops passes in 11 cases, and the
       core_reset run reads STATUS 01 after a core reset (limit_reset_after). The copy with the
       sticky flop on ring_clk fails the resolver run's counters phase with STATUS 03 for 43, and
       the copy on the ring reset fails limit_reset_after with STATUS 41 for 01 (copies ringclk
       and ringreset, run R23).
     - passed
   * - E5
     - Two sentences of the plan defined the flag differently, so the value for an event whose
       rounds end on a pass without a proposal after ROUNDS was lowered was left open.
     - low
     - One definition, the proposal flag of the pass that ends the rounds (section 23.2). The
       races run's limit_lower phase lowers ROUNDS from 3 to 1 during events, where a last pass
       without a proposal gives 0 (run R23), and the model's unit tests cover the definition.
     - passed
   * - E6
     - The plan did not restate that rev B's synthesis, sign-off's netlist and the project's
       proof are built with LANES = 1, as finding L2 requires for the derivative.
     - low
     - Section 23.1 states LANES = 1 for all three. The floorplan check finds ten memories and
       no second lane in rev B's layout, the proof's stamp records one lane, and the bench's
       workload run gives 2,078 cycles an event (run R23).
     - passed

The reviewer worked the following cases without finding a fault. An empty or a discarded event
never enters the rounds, so its flag is 0. Back-to-back events and a trailer stalled at the east
port keep the flag until the event is released. STATUS bit 6, set from the trailer as it leaves
and from the held flag, agrees with the trailer's bit 10. A set wins over a clear in the same
cycle, and a read at the setting edge returns the bit clear. The derivative has spare gates and
flops of every type that the change needs. A crossing of about 1,300 um fits one cycle of 7.142
ns with spare buffers, and the chain built measures 1,258 um with a setup slack of +2.890 ns
(run R23). The change stays outside the one-cycle loop, whose check gives 1.989 ns before and
after it (run R23).

One weakness of the tests remains. The midpass copy differs from rev B only when a ROUNDS write
lands in a pass after its proposals, and limit_raise catches it only because its ROUNDS write
lands inside pass 1 after the proposals. Ring gaps of 213 to 230 ring cycles catch the copy and
gaps of 212 or 231 do not (run R23), so a change of the port timing can move the write out of
that window and leave the fault unseen.

10 Review of the coefficient-reset change
=========================================

The registers that drive the coefficient memories' controls were found to be cleared
asynchronously by the core reset, and the change of specification section 24 was worked through
on concrete cases by one reviewer, cycle by cycle, for every design family. The finding and the
review's results (C1 to C6) are given in the following table, each with its failing case, the
fix and the test or run that covers it. The status is that of run R26.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none, and the test or run that covers it
     - Status
   * - C1
     - rst_n falls so that the core reset tree reaches coef_grant and coef_write near the clk
       edge that ends a coefficient write's grant cycle, while the lanes read bin 5 for a pair.
       Enable, write and the address select change together inside the memory's setup or hold
       window, so bin 42's word may be written into bin 5 or into a mix of the two addresses, in
       one lane's copy and not the other's. The frame reports error, bin 42 is written again,
       and bin 5 stays wrong. From rev C on, each lane's held flag gates the enable in the same
       way.
     - high
     - The registers with a reset in the cone of the memories' controls are cleared at a clk
       edge (section 24), in every design by a metal-only ECO. The reset bench
       (``make coef-tests``) passes on all seven changed sources and fails on the sources before
       the change (``make coef-tests-bad``), and the cone check passes on every changed routed
       netlist and fails on the layouts before it (``make coef-cone``, ``make coef-cone-bad``).
     - passed
   * - C2
     - A coefficient write whose grant cycle the reset falls in now completes at the edge that
       ends the cycle, while the acknowledge is cleared asynchronously, so the frame reports
       error (STATUS 0x03) and bin 42 then reads the new word. Section 8.2 said that an access
       that reports error never takes effect.
     - medium
     - Sections 8.2, 9 and 24.2 and the interface specification, section 5.2, give the outcome.
       The reviewer's copy of the bench printed STATUS 0x03 and the new word at all five fall
       points on rev C's changed sources.
     - passed
   * - C3
     - Section 24.1 gave 0.2 to 0.3 ns of setup and hold for every control pin. The typical
       view gives the address pins up to 0.64 ns of hold.
     - low
     - Section 24.1 gives the enable and write pins and the address pins apart.
     - passed
   * - C4
     - Section 9 said that every other core register is cleared asynchronously, but the
       address registers of the cone and the data registers have no reset.
     - low
     - Section 9 names the registers with a reset.
     - passed
   * - C5
     - The held-word case of the bench was never seen to fail: on the sources before the change
       the reset also clears the pair valid between edges, so the enable stays 0.
     - low
     - ``make coef-tests-bad`` adds rev C's changed sources with the held flag cleared
       asynchronously again, which must fail the held-word case.
     - passed
   * - C6
     - The ECO script and the cone check accept a tie-high net through any number of inverters,
       and the script does not check that the one reset net it finds is the core reset.
     - low
     - None: in every design the one reset net is driven by the core reset synchronizer's
       scan-bypass MUX2, and every tie net used traces to a tie-high cell through an even number
       of inverters, 0 to 12 (run R26). Listed as a weakness of the two scripts.
     - open
