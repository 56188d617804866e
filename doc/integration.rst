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
interfaces are given in the following table.

========== ===================================== ========================= ====
Edge       Interface                             Span in the core (um)     Pins
========== ===================================== ========================= ====
west       upstream segments (up_*)              y 437 to 546              50
north      fibre segments (fib_*)                x 601 to 751              50
east       matches and trailers (match_*)        y 0 to 57                 50
south      ring, clocks, resets, scan            x 708 to 1,540            40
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
taken from the routed block and entered here at each hand-off. The figures below are rev A's at
RTL freeze (run R06). The latency is the sign-off command's mean arrival at the registers, and
the skew is the spread of register arrivals at the slow corner that the project's clock-skew
script measures. The clocks are given in the following table.

========== =========== ============ ============== ============== ==========
Clock      func (ns)   shift (ns)   Latency slow   Latency fast   Skew slow
========== =========== ============ ============== ============== ==========
clk        7.142       40           1.323 ns       0.579 ns       0.143 ns
ring_clk   50          40           0.973 ns       0.422 ns       0.063 ns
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

The views are made for each revision by the build and are listed in the following table.

=============== ==================================================================================
View            Contents
=============== ==================================================================================
GDS             layout of the block
LEF             abstract with the outline, pins and obstructions
Liberty         timing model, one for each corner (slow 1.08 V and 125 C, typical 1.20 V and
                25 C, fast 1.32 V and -40 C, with the SRAMs' fast view at -55 C)
netlist         gate-level Verilog of the routed block, scan included
SPEF            extracted parasitics of the routed block at the nominal rules (typical corner);
                the slow and fast corners scale its wire capacitance by 1.12 and 0.88
SDC             constraints of the block for the modes func and shift
pin order       pins along each edge, in order
reports         sign-off reports of the revision
=============== ==================================================================================
