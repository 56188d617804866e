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
at any time, and the block synchronizes their release.

3 Clocks
========

clk and ring_clk are asynchronous in both modes, and the chip top must not assume a phase between
them. If the chip top derives ring_clk by dividing a faster clock, it delivers the divided clock
itself at the ring_clk pin, and the ring ports count from that pin. The latency and skew are
taken from the routed block and entered here at each hand-off. The figures below are those of
release 1.0 (run R08), the same for rev A and rev B. The latency is the sign-off command's mean arrival at the registers, and
the skew is the spread of register arrivals at the slow corner that the project's clock-skew
script measures. The clocks are given in the following table.

========== =========== ============ ============== ============== ==========
Clock      func (ns)   shift (ns)   Latency slow   Latency fast   Skew slow
========== =========== ============ ============== ============== ==========
clk        7.142       40           1.373 ns       0.581 ns       0.325 ns
ring_clk   50          40           0.676 ns       0.302 ns       0.019 ns
========== =========== ============ ============== ============== ==========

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
from the layout of the metal-only change, once that exists. Each revision has a folder of its own
(reva and revb) with the views in the following table.

==================== ===========================================================================
View                 Contents
==================== ===========================================================================
GDS                  layout of the block
LEF                  abstract with the outline, pins and obstructions
Liberty              timing view for each corner (slow, typical and fast), mode func
SPEF                 extracted parasitics for each corner
netlist              gate-level Verilog of the routed block, scan included, fill cells left out
SDC                  constraints of the modes func and shift, with the file that both source
pin order            pins along each edge, in order
sign-off record      verdict and main figures of the revision's sign-off, with the checksums of
                     the DEF and GDS that the sign-off read and of those handed off
checksums            SHA-256 of every view
==================== ===========================================================================

The corners of the views are given in the following table.

======== ======================= ============== ==================== ===================
Corner   Standard cells          SRAMs          Extraction rules     SPEF scale (C, R)
======== ======================= ============== ==================== ===================
slow     1.08 V, 125 C           1.08 V, 125 C  maximum RC           1.1350, 1.1705
typical  1.20 V, 25 C            1.20 V, 25 C   nominal RC           1.0, 1.0
fast     1.32 V, -40 C           1.32 V, -55 C  minimum RC           0.8685, 0.8295
======== ======================= ============== ==================== ===================

8.2 Parasitics
--------------

The routed layout is extracted once with the PDK's nominal rules, after the resistance of every
cut layer is set to the technology LEF's value (20 ohm for Via1 to Via4, 22 ohm for Cont, 4 ohm
for TopVia1 and 2.2 ohm for TopVia2). Each corner's SPEF is that file with the capacitance and
resistance units of its header scaled. The scales are the mean ratios of the PDK's maximum (slow)
or minimum (fast) rule set to the nominal one over Metal2 to Metal5, and are given in section 8.1.
The layout flow scales its corners' SPEF files in the same way.

8.3 Timing views
----------------

Each corner's Liberty view is written in a session of its own, with only that corner's cell and
SRAM libraries and that corner's SPEF loaded, so that no figure of another corner can enter it. The
session reads the constraints of mode func without their driving cell, because the driver's delay
would otherwise be counted into every arc of the view.

The setup and hold values at the inputs already contain the block's derates (0.95 early and 1.05
late on cell and net delays). The clock-to-output arcs are written without derates, and the chip
top must apply the same cell derates to them. The views carry no clock uncertainty.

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
                    combinational arc, a view states another corner's voltage or temperature,
                    or clock-to-output times are not ordered slow, typical, fast
view against block  a figure of a view differs from the block's own at that corner by more
                    than 20 ps, or exists on one side only
pins                rev B's abstract has other pin names, directions, layers or shapes than
                    rev A's, or another outline
sign-off            the sign-off verdict is not PASS, or the sign-off read another DEF or GDS
                    than the one handed off
=================== ===========================================================================

The view against block check times every data port at each corner twice, once through the view
and once through the routed netlist with that corner's SPEF. It compares the setup and hold
requirements at each input, and the late and early clock-to-output times at each output, for each
clock that times the port. Both sides are timed with the derates of section 8.3, propagated
clocks, ports at the clock edge, no driving cell, 20 fF on each output and no clock uncertainty.
The resets are not compared, because they are bounded by a maximum delay rather than timed to a
clock, and neither are scan_en and scan_mode, which mode func holds low.

The tolerance of 20 ps is 0.3% of the clk period and below the 50 ps hold uncertainty of the
constraints. It covers the interpolation in the view's tables and the different delay
calculations of the two timing sessions, which stayed within 9 ps on rev A. A view built from the
wrong corner fails clearly: the fast view timed against the slow block differed by up to 3.0 ns,
and a fast view written from the slow SPEF by up to 0.22 ns, at 320 of 368 figures.

8.5 Results
-----------

The largest differences between views and block are given in the following table, for the
views of release 1.0 (run R08), rev A first and rev B second. Each corner compares 368 figures
of 116 inputs and 68 outputs.

======== ============= ============= ================== ==================
Corner   Setup (ps)    Hold (ps)     Late output (ps)   Early output (ps)
======== ============= ============= ================== ==================
slow     +1.4, +1.4    +39.2, +39.3  +1.8, +1.9         -1.5, -1.6
typical  +1.2, +1.2    +5.2, +5.1    -2.5, -2.5         -1.2, -1.1
fast     +0.6, +0.5    +1.9, +1.9    -1.6, -1.5         -1.1, -1.0
======== ============= ============= ================== ==================

Every figure lies within the 20 ps tolerance but one: at the slow corner the view asks 39 ps
more hold at up_valid than the block needs (640 ps against 601 ps), in both revisions, so the
timing check of the slow views fails and is listed as open. The view is pessimistic there, which
costs the chip top hold buffers but hides no miss. The cause was not traced. The abstracts, the
Liberty checks, the sign-off verdicts (PASS for sma and sma_revb, on the DEF and GDS that were
signed off) and the comparison of the two abstracts' pins (192 pins, 232 shapes, no difference)
pass.

The views are of mode func only. In shift, the chip top times the block's ports with the budgets
of the shift constraints.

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

