.. ----------------------------------------------------------------
.. integration.rst: notes for placing sma in the chip top
.. ----------------------------------------------------------------

==========================================
Ushuaia-SMA integration notes
==========================================

1 Block
=======

Ushuaia-SMA is delivered to the chip top as one hard block, ``sma``, in IHP SG13G2. Its function,
ports and registers are given in the specification (Ushuaia-SMA specification) and the interface
specification (Ushuaia-SMA interface). Rev A and rev B share the outline, the pins and every layer
below Metal1.

The outline was fixed at RTL freeze. It is given in the following table.

========================= ======================= ===========================
Item                      Value                   Status
========================= ======================= ===========================
die                       1,570.62 x 1,047.08 um  fixed at RTL freeze
die area                  1.645 mm2               fixed at RTL freeze
core                      1,540.32 x 1,028.16 um  fixed at RTL freeze
core origin in the die    (15.36, 11.34) um       fixed at RTL freeze
macros                    11 SRAMs, 682,600 um2   at LANES = 2
========================= ======================= ===========================

2 Pins
======

Each interface has its pins on one edge, facing the logic that registers it. The exact pin
positions and layers are those of the LEF abstract, and the pin order is handed off with it. The
east and south spans moved in rev A's closure, after RTL freeze, and rev B keeps rev A's pins
exactly. The interfaces are given in the following table.

========== ===================================== ========================= ====
Edge       Interface                             Span in the core (um)     Pins
========== ===================================== ========================= ====
west       upstream segments (up_*)              y 437 to 546              50
north      fibre segments (fib_*)                x 601 to 751              50
east       matches and trailers (match_*)        y 90 to 180               50
south      ring, clocks, resets, scan            x 708 to 751              40
========== ===================================== ========================= ====

The block assumes the outside delays in the following table. They count from the mean arrival of
the clock at the block's registers, so the chip top must balance its own registers to the block's
clock latency (section 3) or budget the difference. Every minimum delay is 0 ns. Every port is
assumed to be driven by an sg13g2_buf_4 and loaded with 20 fF.

================================================ ========= ========= ==================
Ports                                            Direction Clock     Outside delay (ns)
================================================ ========= ========= ==================
up_valid, up_data[47:0]                          in        clk       3.2
up_ready                                         out       clk       3.2
fib_valid, fib_data[47:0]                        in        clk       3.9
fib_ready                                        out       clk       3.9
match_ready                                      in        clk       2.9
match_valid, match_data[47:0]                    out       clk       2.9
ring_in_data[7:0], ring_in_frame                 in        ring_clk  20.0
ring_out_data[7:0], ring_out_frame               out       ring_clk  20.0
scan_en, scan_mode, scan_in[6:0], scan_out[6:0]  both      clk       25% of the period
scan_in[7], scan_out[7]                          both      ring_clk  25% of the period
rst_n, ring_rst_n                                in        none      asynchronous
================================================ ========= ========= ==================

Every data port is registered inside the block. rst_n and ring_rst_n may be asserted and released
at any time, and the block synchronizes their release. A core reset leaves the coefficient
memories as they are, so the coefficients need to be written only after power-up.

3 Clocks
========

clk and ring_clk are asynchronous in both modes, and the chip top must not assume a phase between
them. If the chip top derives ring_clk by dividing a faster clock, it delivers the divided clock
itself at the ring_clk pin, and the ring ports count from that pin. The latency and skew are
taken from the routed block and entered here at each hand-off. The figures below are those of
release 1.0.1 (run R09), the same for rev A and rev B and unchanged from release 1.0. The latency
is the sign-off command's mean arrival at the registers. The skew is the spread of register
arrivals at the slow corner that the project's clock-skew script measures on the layout flow's
maximum-RC SPEF; release 1.0 gave 0.325 ns for clk, read on the nominal SPEF. The clocks are
given in the following table.

========== =========== ============ ============== ============== ==========
Clock      func (ns)   shift (ns)   Latency slow   Latency fast   Skew slow
========== =========== ============ ============== ============== ==========
clk        7.142       40           1.373 ns       0.581 ns       0.369 ns
ring_clk   50          40           0.676 ns       0.302 ns       0.017 ns
========== =========== ============ ============== ============== ==========

The late registers of clk sit in the west tower, where three tree nets with sinks on both sides
of u_up_list1 route round its east end. Registers there arrive up to 0.28 ns after the mean,
and ports on the west edge (up_*) are registered on that branch. The views' setup and hold
arcs at those ports contain the branch's own latency, so the chip top needs no margin of its
own for it.

4 Power
=======

The block has one supply, VDD, which also feeds the SRAM arrays, and one ground, VSS, at 1.20 V
nominal (1.08 V at the slow corner). Its supply pins are vertical TopMetal1 straps over the whole
core. The chip top connects them to its own horizontal TopMetal2 straps with TopVia2 at every
crossing of straps of the same net.

The block's static drop is computed with a feed point at each such crossing, with the chip top's
TopMetal2 straps of each net at a pitch of 100 um. The figure holds for that pitch or a finer one,
and a coarser pitch needs a new run. The limit of 3% of the supply per rail (36 mV at 1.20 V)
covers the block alone, from its TopMetal1 pins to its cells. The chip top's drop down to those
pins comes on top of it and must be budgeted by the chip top.

5 Layers
========

The use of each layer over the block is given in the following table.

No signal wire of the block runs along a die margin. The margins between the core and the die
edge are closed to the layers that run along them, Metal2 and Metal4 at the west and east edges
and Metal3 and Metal5 at the south and north edges, so only the pins' own layer crosses a margin,
straight from the pin into the core. The LEF abstract obstructs the whole outline on Metal1 to
Metal5 in any case.

================ ========================================================= ==========================
Layer            Use in the block                                          Chip top over the block
================ ========================================================= ==========================
Metal1           rails and signals                                         not available
Metal2 to Metal4 signals, SRAM pins and obstructions                       not available
Metal5           signals in the channels, supply straps over the macros    not available
TopMetal1        supply straps and supply pins                             connection to the pins
TopMetal2        none                                                      free
================ ========================================================= ==========================

6 Scan and modes
================

The block has two modes. In func, scan_en and scan_mode are held low, clk runs at 7.142 ns and
ring_clk at 50 ns. In shift, scan_en and scan_mode are high and both clocks run at 40 ns
(25 MHz). scan_mode high bypasses the reset synchronizers, so rst_n and ring_rst_n then reach the
registers directly.

There are eight scan chains, and chain n runs from scan_in[n] to scan_out[n]. Chains 0 to 6 are
clocked by clk and chain 7 by ring_clk, and no chain crosses a clock domain. Chain lengths are
given with the netlist.

7 Ring
======

The block is one node of the sector's register ring. It takes ring_in_data and ring_in_frame from
the previous node and drives ring_out_data and ring_out_frame to the next, forwarding every byte
and the strobe with a latency of one ring_clk cycle. A frame is for this block when its HOP byte
is 0, and every frame is forwarded with HOP decreased by one, modulo 256. A controller therefore
reaches the node at position n after it, counted from 0, with HOP = n, provided that every node
on the ring follows the same rule. Frames, registers and the turnaround are given in the
interface specification, sections 3 and 4.

8 Hand-off views
================

8.1 Views
---------

Views are made for each revision from its routed layout, rev A's from the final layout and rev B's
from the layout of the metal-only change. Each revision has a folder of its own (reva and revb)
with the views in the following table.

==================== ===========================================================================
View                 Contents
==================== ===========================================================================
GDS                  layout of the block
LEF                  abstract with the outline, pins and obstructions
Liberty              timing view for each mode (func and shift) and corner (slow, typical, fast)
SPEF                 extracted parasitics for each corner
netlist              gate-level Verilog of the routed block, scan included, fill cells left out
SDC                  constraints of the modes func and shift, with the file that both source
pin order            pins along each edge, in order
sign-off record      verdict and main figures of the revision's sign-off, with the checksums of
                     the DEF and GDS that the sign-off read and of those handed off
checksums            SHA-256 of every view
==================== ===========================================================================

The Liberty files are named by mode and corner as given in the following table. Each holds the
one cell sma, in a library of the file's own name, and is timed with the SPEF of its row.

======== ================== ==================== ===============
Corner   Mode func          Mode shift           Parasitics
======== ================== ==================== ===============
slow     sma_slow.lib       sma_shift_slow.lib   sma_slow.spef
typical  sma_typ.lib        sma_shift_typ.lib    sma_typ.spef
fast     sma_fast.lib       sma_shift_fast.lib   sma_fast.spef
======== ================== ==================== ===============

The corners of the views are given in the following table.

======== ======================= ============== ==============================
Corner   Standard cells          SRAMs          SPEF scale (C, R)
======== ======================= ============== ==============================
slow     1.08 V, 125 C           1.08 V, 125 C  1.1350, 1.1705
typical  1.20 V, 25 C            1.20 V, 25 C   1.0, 1.0
fast     1.32 V, -40 C           1.32 V, -55 C  0.8685, 0.8295
======== ======================= ============== ==============================

8.2 Parasitics
--------------

The SPEF files handed off come from one extraction of the routed layout with the PDK's default
rule set, which the PDK's flow configuration selects and which the layout flow and sign-off also
use. Each corner's file is that extraction with the capacitance and resistance units of its
header scaled, with the scales of section 8.1. Each scale is the mean ratio over Metal2 to Metal5
of the PDK's alternative maximum (slow) or minimum (fast) rule set to the alternative nominal
one. Every cut layer takes the technology LEF's resistance (20 ohm for Via1 to Via4, 22 ohm for
Cont, 4 ohm for TopVia1 and 2.2 ohm for TopVia2). Sign-off extracts with the same default rule
set and scales capacitance alone (1.12 and 0.88), so the handed-off files are the pessimistic
side at the slow corner.

The alternative minimum, nominal and maximum rule sets are left unselected by the PDK's flow
configuration. As a sensitivity, each corner was extracted with the matching alternative set in
run R09. Those sets give about 2.5 times the capacitance of the default set (753 pF against
296 pF at the slow corner for rev A), almost all of it coupling. The block then misses setup at
the slow corner by up to 4.9 ns, and the views built on them fail their check at eight outputs
(section 8.5). Neither set was compared with a measured or field-solver reference. The views can
be built on the alternative sets as a trial, and the listing handed off with the views names the
source of its SPEF files.

8.3 Timing views
----------------

Each view is written in a session of its own, with only its corner's cell and SRAM libraries and
its corner's SPEF loaded, so that no figure of another corner can enter it. The session reads the
constraints of the view's mode without their driving cell, because the driver's delay would
otherwise be counted into every arc.

The router, which writes the views, by default times the inputs of a gate that carry one signal
(a select and its complement, for example) as switching together, and the sign-off timer times
them one by one. The views are written with that setting off, so that they reproduce the block as
it was signed off (section 8.6).

The setup and hold values at the inputs already contain the block's derates (0.95 early and 1.05
late on cell and net delays). The clock-to-output arcs are written without derates, and the chip
top must apply the same cell derates to them. The views carry no clock uncertainty.

Both modes have the same data arcs. They differ at the resets, because in shift scan_mode
bypasses the synchronizers. The reset arcs of each mode are given in the following table. The
views carry them as setup and hold arcs without the constraints' 7.0 ns bound, which the chip top
must apply to the reset ports itself.

=========== ========================= =========================
Reset       func                      shift
=========== ========================= =========================
rst_n       clk                       clk and ring_clk
ring_rst_n  ring_clk                  ring_clk
=========== ========================= =========================

8.4 Checks
----------

Every revision's views are checked before they are handed off. The checks are given in the
following table.

=================== ===========================================================================
Check               Fails when
=================== ===========================================================================
abstract            the outline differs from the die, a pin lies off its planned edge or on
                    a layer above Metal5, a layer from Metal1 to TopMetal1 is not blocked, or
                    pins and netlist ports differ
Liberty             a view has other pins than the netlist, a port lacks its arcs or has a
                    combinational arc, a test pin has arcs, a reset has arcs from other clocks
                    than its mode's, a library is not named as its file, a view states another
                    corner's voltage or temperature, or the clock-to-output times of a mode are
                    not ordered slow, typical, fast
view against block  a figure of a view differs from the block's own in the same mode and at the
                    same corner by more than 20 ps, or exists on one side only
pins                rev B's or the 160 MHz grade's abstract has other pin names, directions,
                    layers or shapes than rev A's, or another outline
sign-off            the sign-off verdict is not PASS, or the sign-off read another DEF or GDS
                    than the one handed off
=================== ===========================================================================

The view against block check times every data port and reset of each view twice, once through
the view and once through the routed netlist with the same SPEF. It compares the setup and hold
requirements at each input (recovery and removal at a reset), and the late and early
clock-to-output times at each output, for each clock that times the port. Both sides hold
scan_en and scan_mode at the mode's value (low in func, high in shift) and are timed with the
derates of section 8.3, propagated clocks, ports at the clock edge, no driving cell, 20 fF on
each output and no clock uncertainty. A mode compares 372 figures (func) or 374 (shift) of 118
inputs and 68 outputs at each corner.

The tolerance of 20 ps is 0.3% of the clk period and below the 50 ps hold uncertainty of the
constraints. It covers the interpolation in the view's tables and the different delay
calculations of the two timing sessions. Views built from the wrong input fail clearly, as the
following table gives for rev A's views on the scaled SPEF of section 8.2.

============================================= ========== ====================================
Wrong input                                   Faults     Largest difference
============================================= ========== ====================================
fast view checked against the slow block      356 of 372 3.53 ns (setup at ring_in_frame)
fast view written from the slow SPEF          356 of 372 0.24 ns (late at scan_out[2])
func view checked against the block in shift  4 of 372   4.47 ns (recovery at rst_n)
slow view written with joint switching on     1 of 372   39 ps (hold at up_valid)
============================================= ========== ====================================

8.5 Results
-----------

The views of run R09 were built from both sources of parasitics and checked. The largest
differences between view and block on the layout flow's scaled SPEF are given in the following
table, rev A first and rev B second. Every view passes.

============== ============ ============ ================== ==================
Mode, corner   Setup (ps)   Hold (ps)    Late output (ps)   Early output (ps)
============== ============ ============ ================== ==================
func, slow     +1.4, +1.4   +1.2, +1.1   +1.8, +1.9         -1.5, -1.6
func, typical  +1.2, +1.2   -0.6, -0.6   -2.5, -2.5         -1.2, -1.1
func, fast     +0.6, +0.5   -0.4, -0.4   -1.6, -1.5         -1.1, -1.0
shift, slow    +1.4, +1.4   +1.2, +1.1   +1.8, +1.8         -1.5, -1.6
shift, typical +1.2, +1.2   -2.8, -2.8   -2.5, -2.5         -1.2, -1.1
shift, fast    +0.6, +0.5   -1.5, -1.5   -1.5, -1.6         -1.1, -1.0
============== ============ ============ ================== ==================

The largest differences on the SPEF extracted per corner with the alternative rule sets are
given in the following table, in the same order. Setup and hold agree within 5 ps, but every
view fails at the outputs.

============== ============ ============ ================== ==================
Mode, corner   Setup (ps)   Hold (ps)    Late output (ps)   Early output (ps)
============== ============ ============ ================== ==================
func, slow     +5.0, +5.0   -2.8, -3.0   -101.3, -101.3     -79.1, -79.1
func, typical  +3.1, +3.2   +1.5, +1.5   -66.4, -66.5       -50.4, -50.4
func, fast     +2.1, +2.1   -1.0, -1.1   -43.3, -43.2       -34.8, -34.7
shift, slow    +5.0, +5.0   -2.8, -3.0   -101.2, -101.2     -79.0, -79.1
shift, typical +3.1, +3.2   -2.8, -2.8   -66.4, -66.4       -50.4, -50.4
shift, fast    +2.1, +2.1   -1.4, -1.4   -43.3, -43.2       -34.8, -34.7
============== ============ ============ ================== ==================

Where the wire of an output port alone loads its driver close to or beyond its maximum
capacitance (0.42 pF at ring_out_data[6] against 0.30 pF for its sg13g2_buf_1), the router writes
that output's clock-to-output arc without a load index, timed at no outside load. The view then
ignores the 20 fF that the block is timed with and is optimistic by up to 101 ps at the slow
corner (late at ring_out_data[6]). At the slow corner the check fails at ring_out_frame,
ring_out_data[3], ring_out_data[5] to ring_out_data[7], scan_out[4], scan_out[5] and
scan_out[7]. These outputs are within 3 ps on the scaled SPEF, where their wires stay well below
the drivers' limits. On the extracted SPEF the block itself breaks the maximum capacitance of many
drivers that pass sign-off, because that SPEF holds about 2.5 times the capacitance of sign-off's
extraction with the default set. The extracted views fail the hand-off check and stay a trial.

The abstracts, the Liberty checks, the sign-off verdicts (PASS for sma and sma_revb, on the DEF
and GDS that were signed off) and the comparison of the two abstracts' pins (192 pins, 232
shapes, no difference) pass with either source.

8.6 Hold at up_valid
--------------------

The views of release 1.0 (run R08) asked 39 ps more hold at up_valid than the block at the slow
corner (640 ps against 601 ps) in both revisions, and 5 ps more at the typical corner. The 640 ps
is the falling input. Its path runs through u_up_writer.u_skid._480_, an inverter with eight
loads, into the B2 input of the sg13g2_a22oi_1 u_up_writer.u_skid._574_, whose A1 input carries
the complement of the same signal, and on to skid_data[40]. The router times A1 and B2 as
switching together, which takes 35 ps off the gate's rising delay and shortens the next
inverter's input slew. The sign-off timer times them one by one and needs 598 ps at the falling
input. The input slew (0 ns), clock slew, clock latency (within 1 ps), derates and SPEF were the
same on both sides, the path meets no clock gate, and its input buffer (input111) has the same
delay on both sides.

The views are now written with joint switching off. Hold at up_valid from the slow views is then
599 ps (falling) and 601 ps (rising), within 1 ps of the block, and the view is neither
pessimistic nor optimistic there.

9 Rev B
=======

Rev B is a metal-only change of rev A: spare cells of rev A's routed layout are rewired, and no
cell is added, moved or resized. The outline, the pins, the pin order and every layer below
Metal1 are rev A's, and the hand-off check confirms that both abstracts have identical pins. The
changes that the chip top can see are given in the following table.

======================== ============================================ ===============================================
Item                     Rev A                                        Rev B
======================== ============================================ ===============================================
equal chi-square         the lower fibre index keeps the segment      more fibre stations hit keep it, then the lower
                                                                      fibre index
STATUS bit 1             reads 0                                      OVERFLOW_STICKY, set from the event's
                                                                      WINDOW_OVERFLOW when its trailer is formed,
                                                                      write 1 to clear, a set wins over a clear
trailer bit 19           0                                            OVERFLOW_STICKY after that event's set
ports, pins, clocks      --                                           unchanged
======================== ============================================ ===============================================

Rev B's timing views are built from its own layout and parasitics and differ from rev A's only
where the new wires pass. A chip top built with rev A's views is timed again with rev B's.


10 Fill and density
===================

10.1 Fill
---------

The block's GDS as signed off carries no fill. A filled copy of each revision is made from it
for the chip top (``make fill``, which writes ``build/fill/reva/sma_filled.gds`` and
``build/fill/revb/sma_filled.gds``). The fill is drawn on the kit's filler datatype 22 as plain
shapes in the top cell ``sma``, inside the core. No cell is added, and the layout still matches
its database. The router's ``density_fill`` places the metal fill in a copy of the routed
database. KLayout places the Activ fill, because the technology LEF has no Activ layer for the
router to fill. The kit's filler script fills only inside a seal ring, and the block has none.
On rev A it ran for 19 minutes and wrote a copy without a single fill shape.

The fill of each layer over the block is given in the following table.

================ ============ ====================================================================
Layer            Filled by    Fill over the block
================ ============ ====================================================================
Activ            block        outside every cell and memory
GatPoly          none         not needed, the block alone has 18.98% against a minimum of 15%
Metal1 to Metal4 block        everywhere in the core except over the memories
Metal5           block        everywhere in the core, over the memories too
TopMetal1        chip top     between the supply straps, at least 3.0 um from them
TopMetal2        chip top     free
================ ============ ====================================================================

The chip top must place no fill from Activ to Metal5 inside the block's outline. Its TopMetal1
fill must stay 3.0 um (TM1Fil.c) from the block's TopMetal1 straps, which are also the block's
supply pins. The straps are 2.20 um wide. 41 of them run over the core's height (y = 11.12 um to
about 1,040 um) on a pitch of 37.80 um, the first one from x = 27.86 um, so each gap between them
is 35.60 um wide and 29.60 um of it can be filled. A short strap from x = 732.42 um, which runs
from y = 10.71 um to 87.57 um, splits one gap into 21.96 um and 11.44 um.

The fill keeps out of the memories on Activ to Metal4, which they draw themselves and which
their LEF views obstruct. Metal5 fill crosses them between the memory straps, where the LEF views
leave Metal5 free. The die margins get no fill, and the chip top's wires to the pins meet none at
the block's edge.

The hand-off views of section 8 carry the GDS as signed off, without fill.

10.2 Fill rules
---------------

The fill keeps to the kit's rule values, which are read from the kit's rule files at each run.
The values used are given in the following table.

========================= ========================= =================================================
Rule                      Value                     Use
========================= ========================= =================================================
MFil.c                    0.42 um                   metal fill to any shape on the same layer
MFil.b                    0.60 um                   metal fill to metal fill
MFil size                 5.0 x 2.0 um              first metal tile
MFil.a1                   2.0 um                    side of the square second metal tile
MFil.a2                   5.0 um                    largest width of a metal fill shape
AFil size, space, offset  3.4 x 3.4 um, 1.6, 2.5 um Activ tile, gap and row offset
AFil.c, AFil.d, AFil.e    1.1, 1.0, 1.0 um          Activ fill to GatPoly and Cont, NWell and TRANS,
                                                    applied as 1.1 um from every cell outline
========================= ========================= =================================================

The router places the 5.0 x 2.0 um tiles first and the 2.0 um squares in the gaps that remain. The
squares add about 30% to the Metal2 fill of rev A (134,040 um2 against 103,260 um2 with the larger
tile alone), because the routing leaves few gaps that are wide enough for the larger tile.

The kit's density rules are given in the following table. The windows are 800 x 800 um, stepped
by 400 um, and on this die the deck places six of them, at x = 0, 400 and 770.62 um and at
y = 0 and 247.08 um.

==================== ==================== ============ ========= =========
Rules                Layers               Area         Minimum   Maximum
==================== ==================== ============ ========= =========
AFil.g, AFil.g1      Activ                whole die    35%       55%
AFil.g2, AFil.g3     Activ                window       25%       65%
GFil.g               GatPoly              whole die    15%       --
Mn.j, Mn.k           Metal1 to Metal5     whole die    35%       60%
MnFil.h, MnFil.k     Metal1 to Metal5     window       25%       75%
TMn.c, TMn.d         TopMetal1, TopMetal2 whole die    25%       70%
==================== ==================== ============ ========= =========

10.3 Results
------------

The kit's density rules were run in run R09 on both filled copies and on rev A's unfilled GDS, by
the sign-off command's DRC check with density turned on (``make density`` and
``make density-unfilled``, with ``signoff/sma_fill.toml`` and ``signoff/sma_revb_fill.toml``).
The density of each layer over the whole die is given in the following table.

========== ================ ================ ================
Layer      Rev A unfilled   Rev A filled     Rev B filled
========== ================ ================ ================
Activ      34.59%           36.01%           36.01%
GatPoly    18.98%           18.98%           18.98%
Metal1     31.47%           41.10%           41.10%
Metal2     20.27%           28.42%           28.42%
Metal3     24.19%           31.40%           31.39%
Metal4     23.58%           39.37%           39.33%
Metal5     18.82%           47.24%           47.21%
TopMetal1  5.65%            5.65%            5.65%
TopMetal2  0.00%            0.00%            0.00%
========== ================ ================ ================

Without fill, 28 density items fail. They are the global minimum on Activ and on Metal1 to
Metal5, the window minimum in 20 of the 30 metal windows (6 on Metal2, 4 on Metal3, 4 on Metal4
and 6 on Metal5, the lowest at 16.69% on Metal5 in the window with its lower left corner at
(770.62, 247.08) um), and the global minimum on TopMetal1 and TopMetal2.

With fill, every window of every layer lies within its minimum and maximum, and no maximum is
exceeded anywhere. The rest of the deck, 862 rules with the fill rules among them, finds nothing
in either revision. The four global minimums in the following table still fail. These rules judge
the whole chip, and the chip top must make up the missing area with fill outside the block, and
on TopMetal1 and TopMetal2 also over it. The missing area is the deck's figure for the block's
outline.

======== ========== ========== ========== ================== ==================
Rule     Layer      Rev A      Rev B      Missing, rev A     Missing, rev B
======== ========== ========== ========== ================== ==================
M2.j     Metal2     28.42%     28.42%     108,143 um2        108,138 um2
M3.j     Metal3     31.40%     31.39%     59,263 um2         59,354 um2
TM1.c    TopMetal1  5.65%      5.65%      318,191 um2        318,191 um2
TM2.c    TopMetal2  0.00%      0.00%      411,141 um2        411,141 um2
======== ========== ========== ========== ================== ==================

The sign-off parasitics and timing of both revisions were extracted without fill, because the
fill is not in the database. The coupling that the metal fill adds to the signal wires at 0.42 um
has not been timed. LVS was not run on the filled copies. The chip's density windows will lie
elsewhere than the block's six, and the block's density at other window positions was not checked.


11 160 MHz grade
================

11.1 Differences
----------------

The 160 MHz grade (sma_160) is rev B's function with clk at 6.25 ns in func. It is synthesized and
laid out on its own, and its top module ``sma``, ports, clocks and modes are those of rev A. The
items that differ for the chip top are given in the following table.

============================== ==================== ====================
Item                           Rev A and rev B      160 MHz grade
============================== ==================== ====================
clk period in func             7.142 ns             6.25 ns
bound of resets and crossings  7.0 ns               6.0 ns
views folder                   reva, revb           sma_160
============================== ==================== ====================

The chip top must bound rst_n and ring_rst_n, and the paths between clk and ring_clk in both
directions, to 6.0 ns in both modes, because the views carry the reset arcs without the bound
(section 8.3). ring_clk, the shift mode and the outside delays of section 2 are unchanged, so the
block keeps less time inside for the clk ports.

The outline, the pins and the pin order are rev A's, so the chip top's floorplan takes either
grade. The supply pins, the feed points and the grid of section 4 are also rev A's. The hand-off
check compares the grade's abstract with rev A's (section 8.4), and the grade is handed off only
when every pin matches.

11.2 Views
----------

The grade's views are built and checked as in section 8, from its own layout, SPEF and
constraints. Its mode files source ``sma.sdc`` from the folder above their own, so they are handed
off in ``sdc/sma_160/`` below it. The views are given in the following table, in which CORNER
stands for slow, typ or fast.

================================== ==========================================================
File                               Contents
================================== ==========================================================
sma.gds                            layout of the grade, without fill
sma.lef                            abstract, with rev A's outline and pins
sma_CORNER.lib                     timing view of mode func at the corner
sma_shift_CORNER.lib               timing view of mode shift at the corner
sma_CORNER.spef                    parasitics of the corner, scaled as in section 8.2
sma.v                              netlist of the routed grade, scan included, fill cells left out
sdc/sma_160/sma_160_func.sdc       constraints of mode func (clk 6.25 ns, bound 6.0 ns)
sdc/sma_160/sma_160_shift.sdc      constraints of mode shift (both clocks 40 ns, bound 6.0 ns)
sdc/sma.sdc                        file that both mode files source
sma_pins.txt                       pins along each edge, in order
signoff.json                       verdict and main figures of the grade's sign-off
sha256.txt                         SHA-256 of every view
================================== ==========================================================

No filled copy of the grade's GDS has been made (section 10).

11.3 Results
------------

The grade's views of run R12 were built from the layout flow's scaled SPEF and checked. The
largest differences between view and block are given in the following table. Every view passed,
with 372 figures compared in func and 374 in shift.

============== ============ ============ ================== ==================
Mode, corner   Setup (ps)   Hold (ps)    Late output (ps)   Early output (ps)
============== ============ ============ ================== ==================
func, slow     -1.2         +0.7         +1.6               -1.7
func, typical  -0.5         -0.6         -1.0               -1.4
func, fast     -0.6         -0.3         -1.0               -0.7
shift, slow    -1.2         -1.8         +1.5               -1.7
shift, typical +0.6         -3.2         -1.0               -1.4
shift, fast    -0.6         -1.5         -1.0               -0.7
============== ============ ============ ================== ==================

The grade's abstract has rev A's outline and the same 192 pins and 232 shapes on Metal3, Metal4
and TopMetal1 as rev A's, with no difference, and its pin order file lists the same 190 signal
pins (50 west, 50 north, 50 east, 40 south). The sign-off verdict that the hand-off recorded is
PASS, on the DEF and GDS that were signed off (setup +0.038 ns, hold +0.049 ns).

In the views, the worst clock-to-output time from clk is 2.972 ns at the slow corner, 1.806 ns
at the typical corner and 1.150 ns at the fast corner, and from ring_clk 2.031 ns, 1.221 ns and
0.776 ns. The grade's clocks, measured as in section 3, are given in the following table.

========== =========== ============ ============== ============== ==========
Clock      func (ns)   shift (ns)   Latency slow   Latency fast   Skew slow
========== =========== ============ ============== ============== ==========
clk        6.25        40           1.385 ns       0.608 ns       0.199 ns
ring_clk   50          40           0.844 ns       0.364 ns       0.022 ns
========== =========== ============ ============== ============== ==========

The grade's clk tree has a branch for each channel from the corridor, and no tree net crosses a
memory, so the west ports' registers are not on a late branch as in rev A.

12 Rev C
========

12.1 Differences
----------------

Rev C (sma_revc) is rev B's function at lower power. Its top module ``sma``, ports, clocks,
modes, constraints, outline, pins and pin order are rev A's, so the chip top takes it in place of
rev B with no change but its views, which are handed off in ``sma_revc/``. The hand-off check
compares rev C's abstract with rev A's (section 8.4), and rev C is handed off only when every
pin matches. The reset and crossing bound is 7.0 ns, as for rev A and rev B.

12.2 Power
----------

The chip top's supply and thermal budgets take rev C's power from the following table. Every
figure is the sign-off command's power check on rev C's final layout with the bench's workload
run at 7.142 ns (run R15), at the typical corner unless stated. The activity comes from a
simulation of the netlist without cell delays, so glitch power is left out.

================================================ ========= =========
Case                                             Rev B     Rev C
================================================ ========= =========
whole workload run (184 us)                      38.34 mW  28.11 mW
busy, back-to-back events of the workload run    53.28 mW  41.31 mW
idle, the core waiting while the ring loads      25.75 mW  16.01 mW
one workload event every 20 us                   36.41 mW  25.80 mW
whole workload run, fast corner (estimate)       --        34.91 mW
================================================ ========= =========

One event every 20 us is the trigger's rate: the idle power, plus the busy power above it for the
7.74 us that an event of the workload run takes (1,084 cycles, the bench's figure
bench_event_cycles), averaged over 20 us. The workload's events are not the worst case, which
takes up to 1,287 cycles (9.19 us, run R25). The fast-corner figure (1.32 V, -40 C) is an estimate
made by the same power check at the fast corner, with the typical run's activity and the layout's
parasitics extracted at that corner (``signoff/sma_revc_power_fast.toml``). It does not include
the higher activity of glitches at the fast corner, and was not compared with another model.

The static drop of rev C at its whole-run power, fed at the TopMetal2 crossings of section 4
at a pitch of 100 um, is 0.24% (2.93 mV) per rail, against 0.17% for rev B and the limit of 3%.

12.3 Views
----------

Rev C's views are built and checked as in section 8, from its own layout and the layout flow's
scaled SPEF, with rev A's mode constraints, in ``sma_revc/``. Every view of run R15 passed, with
372 figures compared in func and 374 in shift at each corner, and the largest difference between
view and block was 3.5 ps (the late output match_data[17] at the slow corner). The abstract has
rev A's outline and the same 192 pins and 232 shapes on Metal3, Metal4 and TopMetal1 as rev A's,
with no difference. The worst clock-to-output time from clk is 3.236 ns at the slow corner,
1.964 ns at the typical corner and 1.242 ns at the fast corner, and from ring_clk 2.492 ns,
1.486 ns and 0.912 ns.

13 Rev D
========

13.1 Differences
----------------

Rev D (sma_revd) is a metal-only change of rev C: spare cells of rev C's routed layout are
rewired, and no cell is added, removed, moved or resized. Its top module ``sma``, ports, clocks,
modes, constraints, outline, pins, pin order and every layer below Metal1 are rev C's, so the
chip top takes it in place of rev C with no change but its views, which are handed off in
``sma_revd/``. The changes that the chip top and data acquisition can see are given in the
following table.

======================== ============================================ ===============================================
Item                     Rev C                                        Rev D
======================== ============================================ ===============================================
equal chi-square and     the lower fibre index keeps the segment      the holder keeps the segment
equal stations
trailer bits 18:11       0                                            PROPOSERS, the fibre segments of the event
                                                                      with at least one candidate, 0 to 128
match words, registers   --                                           unchanged
ports, pins, clocks      --                                           unchanged
======================== ============================================ ===============================================

Data acquisition reads the number of fibre segments that had a candidate and ended unmatched as
PROPOSERS minus the match count in trailer bits 38:31. A discarded event's trailer carries
PROPOSERS 0, and so does an event with no fibre segment or none with a candidate. The trailer is
the last word of its event and is sent after the event's match words, as before, so a receiver
that ignored bits 18:0 of a trailer needs no change. Match words carry chi-square and stations in
bits 23:10 as in every revision.

13.2 Power
----------

Rev D's power on the bench's workload run with its own case, at the typical corner, is 28.11 mW
by the sign-off command's power check (run R17), as rev C's (28.110 mW, run R15): the ten spare
flops that rev D uses were clocked in rev C already. The windows of section 12.2 were not
measured again for rev D, and rev C's figures stand for them. The static drop is 0.24% (2.94 mV)
per rail, against 2.93 mV for rev C.

13.3 Views
----------

Rev D's views are built and checked as in section 8, from its own layout and the layout flow's
scaled SPEF, with rev A's mode constraints, in ``sma_revd/``. Every view of run R17 passed, with
372 figures compared in func and 374 in shift at each corner, and the largest difference between
view and block was 3.6 ps (the late output match_data[17] at the slow corner). The abstract has
the same 192 pins and 232 shapes on Metal3, Metal4 and TopMetal1 as rev A's, with no
difference. Against rev C's views of run R16, 71 of the 372 figures of func at the slow corner
moved by more than 1 ps, the most match_data[19]'s late output, by 76 ps to 2.789 ns, and the
latest output after clk by 1.4 ps to 3.402 ns. Besides the nets that rev D rewires, the router
moved the wires of three nets, so these changes most likely come from coupling to the new wires
in B3 beside the east outputs. A chip top built with rev C's views is timed again with rev D's.

14 One-lane derivative
======================

14.1 Differences
----------------

The one-lane derivative (sma_1lane) has rev D's function at the ports with one chi-square lane,
on a smaller die with ten memories. Its top module ``sma``, ports, clocks, modes, port budgets
and layers are those of the other revisions, so the chip top takes it with its own outline, pin
positions and views, which are handed off in ``sma_1lane/``. The outline is given in the
following table (run R21).

========================= =========================
Item                      Value
========================= =========================
die                       1,489.98 x 993.32 um
die area                  1.480 mm2
core                      1,459.68 x 971.46 um
core origin in the die    (15.36, 11.34) um
macros                    10 SRAMs, 632,112 um2
========================= =========================

14.2 Pins
---------

Each edge carries rev A's pins in rev A's order and spacing, moved as a group along the edge.
The north and east pins also follow their edges, which lie 53.76 um lower and 80.64 um further
west than rev A's, so the east pins sit on the east edge at x = 1,489.98. The moves and the
spans of the pin centres in die coordinates are given in the following table.

========== ================================ ========================= ========================= ====
Edge       Interface                        Move along the edge (um)  Span in the die (um)      Pins
========== ================================ ========================= ========================= ====
west       upstream segments (up_*)         y -94.50                  y 371.28 to 448.56        50
north      fibre segments (fib_*)           x +9.60                   x 627.36 to 674.40        50
east       matches and trailers (match_*)   y +36.54                  y 168.84 to 227.64        50
south      ring, clocks, resets, scan       x -103.68                 x 619.68 to 661.92        40
========== ================================ ========================= ========================= ====

The pins are checked against rev A's by edge, order, name, direction and layer, and the outside
delays of section 2 hold unchanged. clk reaches the registers between 1.270 and 1.575 ns at the
slow corner on sign-off's maximum-RC parasitics, a spread of 0.305 ns, and the spread at the fast
corner is 0.115 ns (run R21).

14.3 Event interval and power
-----------------------------

On back-to-back worst-case events the derivative sends a trailer every 2,311 cycles (16.51 us) at
most, against 1,287 cycles for rev D and the limit of 2,800 cycles, which is 20 us (run R25). On
the bench's workload run (figure bench_event_cycles) it takes 2,078 cycles (14.84 us) and rev D
1,084. Its power by the sign-off command's power check on the final layout with the bench's
workload run, at the typical corner (run R21), is given in the following table. The activity comes
from a simulation of the netlist without cell delays, so the figures are estimates.

================================================ ========= =========
Case                                             Rev C     sma_1lane
================================================ ========= =========
whole workload run                               28.11 mW  23.35 mW
busy, back-to-back events of the workload run    41.31 mW  28.53 mW
idle, the core waiting while the ring loads      16.01 mW  14.24 mW
one workload event every 20 us                   25.80 mW  24.84 mW
================================================ ========= =========

At one event every 20 us the busy power above idle is counted for the 14.84 us that an event of
the workload run takes. The supply straps and pins are as in section 4, and the static drop with a
feed point at each crossing, at a pitch of 100 um, is 0.115% (1.38 mV).

14.4 Views
----------

The derivative's views are built and checked as in section 8 from its own layout, with the same
files as the other revisions: GDS, LEF, Liberty of func and shift at the slow, typical and fast
corners, netlist, scaled SPEF of the three corners and SDC. Every view was checked against the
block in both modes at every corner and passed (run R21).

15 Rev B of the one-lane derivative
===================================

15.1 Differences
----------------

Rev B of the derivative (sma_1lane_revb) is a metal-only change of the derivative: spare cells
of the derivative's signed-off routed layout, the one that its closure stage writes, are
rewired, and no cell is added, removed, moved or resized. Its top module ``sma``, ports, clocks,
modes, port budgets, outline, pins, pin order and every layer below Metal1 are the derivative's,
so the chip top takes it in place of the derivative with no change but its views, which are
handed off in ``sma_1lane_revb/``. The changes that the chip top and data acquisition can see
are given in the following table.

======================== ============================================ ===============================================
Item                     sma_1lane                                    sma_1lane_revb
======================== ============================================ ===============================================
trailer bit 10           0                                            ROUND_LIMIT, the pass that ended the event's
                                                                      rounds made at least one proposal
STATUS bit 6             reads 0                                      ROUND_LIMIT, sticky, set by a trailer with the
                                                                      flag, write 1 to clear
match words, ring frames --                                           unchanged
other bits and registers --                                           unchanged
ports, pins, outline     --                                           unchanged
clocks, supply straps    --                                           unchanged
======================== ============================================ ===============================================

Rev A to rev D and the derivative read 0 in trailer bit 10 and STATUS bit 6 (the interface
specification, section 6), so a receiver that decodes ROUND_LIMIT can take every revision and
sees the flag set from rev B of the derivative alone. The hand-off checks that rev B's abstract
has the derivative's pins and outline (section 15.4), and the power and timing figures are given
in section 15.3.

15.2 Data acquisition
---------------------

Trailer bit 10 is ROUND_LIMIT only in a trailer, the word with bit 47 high. In a match word bit
10 is stations bit 0, as in every revision, so a receiver must read the flag only from words
with bit 47 set. The flag is 1 when the pass that ended the event's rounds still made a
proposal, so that the rounds ended because their number reached ROUNDS + 1 and not on a pass
without a proposal. It is 0 for an event whose rounds ended on a pass without a proposal, and
for a discarded event or one with no fibre segments, which never enter the rounds. With ROUNDS
at 0 (one round), every event with a candidate carries the flag. ROUNDS is read at the end of
each pass, so a ROUNDS write during an event acts on the flag only through the pass at which the
rounds end (the specification, section 23.3).

The block does not count flagged events. Data acquisition that needs their number counts the
trailers with bit 10 set, against the trailers that EVENTS counts over the same interval.

STATUS bit 6 is set at the clk edge after the one that transfers a flagged trailer on the east
port, together with the sticky bits 2 to 5 and the EVENTS count of that trailer (the interface
specification, section 5.1). The bit is therefore never set before its trailer has left the
block, and while the east port stalls on that trailer it keeps its old value. A STATUS read whose
access falls at the setting edge returns the bit clear. Seen from the ports, a flagged trailer
transferred before the request edge of a read frame is seen by that read, and one transferred up
to six clk cycles after that edge may fall on either side.

The bit is cleared by a STATUS write with data bit 6 set. Bits 2 to 5 are cleared by their own
data bits, so a write of 0x0040 clears ROUND_LIMIT alone. A set in the same cycle as the clear
leaves the bit set, so after a clear the bit is set exactly when a flagged trailer has left
after it. A core reset also clears it.

Note that the flag is a statement about how the rounds ended. It does not show that a further
round would have changed a match, because a last pass whose proposals all took free upstream
segments also sets it.

15.3 Power and timing
---------------------

Rev B's figures from the sign-off command on its layout (run R23) are given in the following
table against the derivative's from the same checks (run R21). Power is that of the bench's
workload run at the typical corner. The activity comes from a simulation of the netlist without
cell delays, so the power figures are estimates.

============================================== ================= =================
Figure                                         sma_1lane         sma_1lane_revb
============================================== ================= =================
power, whole workload run                      23.352 mW         23.351 mW
static drop                                    0.115%            0.115%
event interval, bench's workload run           2,078 cycles      2,078 cycles
setup slack, slow corner                       +0.443 ns         +0.443 ns
hold slack, fast and slow corners              +0.093, +0.304 ns +0.093, +0.304 ns
shift mode, worst check (recovery at rst_n)    +1.353 ns         +1.345 ns
============================================== ================= =================

The two spare flops that rev B uses were clocked in the derivative already. The windows of
section 14.3 were not measured again for rev B, and the derivative's figures stand for them. The
supply straps and pins are those of section 4. The worst setup and hold endpoints are the
derivative's, and the shift check lies 8 ps lower because 38 nets were routed again beside the
reset tree. The clock tree and the port budgets of section 2 are unchanged. The wires of the 38
nets can still move the timing at the ports, so a chip top built with the derivative's views is
timed again with rev B's.

15.4 Views
----------

``make handoff`` builds rev B's views in ``sma_1lane_revb/``, a folder of its own, from the
layout that the ECO stage writes beside the derivative's closure layout. They are the same files
as the derivative's (section 14.4), built with its mode constraints and layout settings and
checked as in section 8.4. The pins check compares rev B's abstract with the derivative's in
``sma_1lane/`` by pin name, direction, layer and shape and by outline, and rev B is handed off
only when every pin matches. In release run R24 the views of rev B agree with the block within 2.9 ps in both modes at
every corner, and its abstract has the derivative's 192 pins and 231 shapes with 0
differences.

16 Coefficient-reset change
===========================

Every design carries the change of specification section 24, so a core reset at any moment
leaves every coefficient word as it was, and a coefficient write whose grant cycle the reset
falls in completes although its frame reports error (interface specification, section 5.2). The
controller therefore rewrites, after a core reset, only the bin of a coefficient frame that
reported error, and needs no full rewrite of the tables. Nothing else changes at the pins: the
ports, pin positions, clocks, constraints and power straps are those of each design's earlier
sections. The change rewires 8 or 12 spare cells by metal alone and routes 21 to 34 nets again,
so each design's views are built again from its changed layout (section 8), and a chip top is
timed again with them. The sign-off figures of the changed layouts are those of run R26.
