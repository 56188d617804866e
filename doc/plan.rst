.. ----------------------------------------------------------------
.. plan.rst: Ushuaia-SMA specification
.. ----------------------------------------------------------------

==========================================
Ushuaia-SMA specification
==========================================

1 Design
========

Ushuaia-SMA is the downstream-track segment-match arbiter of the fibre-tracker trigger ASIC. For
each event of one tracker sector it matches the segments of the fibre tracker to segments of the
upstream tracker, and sends one match word for every matched fibre segment followed by a
trailer. It is one flat block, ``sma``, in IHP SG13G2, clocked at 140 MHz, with 11 SRAM macros
and about 31,000 placed cells. The ports, words, ring frames and registers are given in the
interface specification (Ushuaia-SMA interface). Rev A is closed with spare cells in place, and
rev B is a metal-only change of rev A's routed database.

An event arrives as a stream of upstream segments on the west port and a stream of fibre
segments on the north port, each sorted by slope key and closed by an end-of-event word that
carries the event number and the segment count. The writers store each stream in a free list
bank. The merge-join window walks a pair of banks of the same event and issues every pair of a
fibre segment and an upstream segment whose keys lie within the window. The chi-square lanes
weigh each pair's residuals, the candidate sort keeps the best three pairs of each fibre
segment, and the resolver assigns each upstream segment to at most one fibre segment over up to
four rounds. Up to three events are in flight: one in the writers, one in the window, lanes and
sort, and one in the resolver and output.

The units are listed in data-flow order in the following table.

=================== ============== ==================================================================
Unit                Module         Function
=================== ============== ==================================================================
upstream writer     sma_up_writer  accepts upstream words, checks the key order, fills a list bank
fibre writer        sma_fib_writer accepts fibre beats, checks the key order, fills a list bank
merge-join window   sma_window     pairs banks by event number, walks them, issues LANES pairs a cycle
chi-square lane     sma_lane       computes the chi-square of one pair a cycle, applies the cut
candidate sort      sma_sort       keeps the best three candidates of each fibre segment
resolver and output sma_resolver   assigns upstream segments, sends matches and the trailer
ring interface      sma_ring       parses and forwards ring frames on ring_clk
registers           sma_regs       CUT, WINDOW, ROUNDS, STATUS, counters, coefficient access
=================== ============== ==================================================================

2 Writers
=========

2.1 Banks
---------

Each writer has two list banks, used in turn, starting with bank 0 after a core reset. A bank is
either free or full. The writer fills the free bank that is next in turn, and marks it full
when the end-of-event word arrives, with the event number, the received segment count, the
segment count of the end-of-event word and the error flags. When the next bank in turn is still
full, the writer deasserts ready until the window frees it. The window frees a bank after its
last read of it.

2.2 Upstream writer
-------------------

The upstream writer accepts one word a cycle. Segment i of an event (counted from 0) is written
at address i of the bank, as received, for i up to 255. The error flags are set as follows.

============ ================================================================================
Flag         Condition
============ ================================================================================
UP_ORDER     a segment's key is lower than the key of the segment before it in the event
UP_OVERFLOW  more than 256 segments; segments after the 256th are not written
UP_FORMAT    a word of type 2'b01 or 2'b11; the word is dropped
UP_COUNT     the number of segments received differs from the end-of-event word's count
============ ================================================================================

A bank with any of these flags is bad. The received count saturates at 257 for the comparison,
so an overflowing bank always has UP_COUNT or UP_OVERFLOW set. The order check compares every
segment of the event with the one before it, also past the 256th.

2.3 Fibre writer
----------------

The fibre writer accepts one beat a cycle. The first beat of fibre segment i is written at
address 2i and the second at address 2i + 1, as received, for i up to 127. A segment counts as
received when its second beat arrives. The flags FIB_ORDER, FIB_OVERFLOW (more than 128
segments), FIB_FORMAT (section 2.2 of the interface specification) and FIB_COUNT are set as for
the upstream writer. The received count saturates at 129 for the comparison. The order check
compares every completed segment of the event with the one before it, also past the 128th. A
fibre segment is completed by its second beat, and any other beat after a first beat drops it.

3 Pairing and discard
=====================

The window compares the oldest full upstream bank with the oldest full fibre bank once both
exist. Event numbers are compared modulo 256. The upstream bank is older when
(fibre number - upstream number) modulo 256 lies between 1 and 128, and the fibre bank is older
when it lies between 129 and 255. The rules are as follows.

- Equal numbers, both banks good: the event is processed.
- Equal numbers, either bank bad: both banks are discarded, and one trailer leaves with DISCARD
  and the flags of both banks.
- Different numbers: only the older bank is discarded, and its trailer leaves with DISCARD,
  MISMATCH and its own flags. The other bank is compared again with the next bank of the other
  port.

Every discarded event leaves exactly one trailer, with 0 matches, in the order in which the
window took its decision. A discarded event passes through the sort and the resolver as an
event with no fibre segments, so the trailers leave in order with the matches of the events
around it. The event number of a trailer is that of its banks.

4 Merge-join window
===================

4.1 Window rule
---------------

Let the upstream bank hold N\ :sub:`u` segments with keys k\ :sub:`u`\ [i] and the fibre bank
N\ :sub:`f` segments with keys k\ :sub:`f`\ [j], both in arrival order and non-decreasing. With
W the value of WINDOW, fibre segment j takes as candidates the upstream segments i with
k\ :sub:`f`\ [j] - W <= k\ :sub:`u`\ [i] <= k\ :sub:`f`\ [j] + W, at most 16 of them, those
with the lowest indices. Let h be the lowest index with k\ :sub:`u`\ [h] >= k\ :sub:`f`\ [j] - W.
The candidates are then the indices h to h + 15 whose key is at most k\ :sub:`f`\ [j] + W. The
fibre segment overflows when index h + 16 exists and its key is at most k\ :sub:`f`\ [j] + W.
Keys are compared as integers, without wrap.

Each overflow sends one pulse to the OVERFLOWS counter, and an event with at least one sets
WINDOW_OVERFLOW in its trailer.

4.2 Issue
---------

The window issues the candidates of one fibre segment in increasing upstream index, LANES pairs
a cycle (candidate n goes to lane n modulo LANES), then moves to the next fibre segment. A fibre
segment with no candidates still passes to the sort, which writes a candidate word with count 0
for it. The window starts an event only when a candidate bank is free. It stalls the lanes for a
cycle for each upstream segment that it reads and drops, and for about 12 cycles with two lanes (4
with one) each time it refills its 16 upstream slots (run R25), besides the bubbles of section
8.3.

5 Chi-square lanes
==================

Each lane takes one pair a cycle and returns its chi-square a fixed number of cycles later. The
fibre segment (x\ :sub:`f`, y\ :sub:`f`, tx\ :sub:`f`, ty\ :sub:`f`, key k\ :sub:`f`) is
extrapolated to the upstream plane and compared with the upstream segment (x\ :sub:`u`,
y\ :sub:`u`). All quantities are two's complement integers, and >>> is an arithmetic shift,
which rounds toward minus infinity. The steps are listed in the following table.

========================= ==============================================================================
Step                      Definition
========================= ==============================================================================
extrapolation             x\ :sub:`e` = x\ :sub:`f` + ((tx\ :sub:`f` x 180) >>> 7), y\ :sub:`e` likewise with ty\ :sub:`f`
residuals                 r\ :sub:`x` = sat10(x\ :sub:`u` - x\ :sub:`e`), r\ :sub:`y` = sat10(y\ :sub:`u` - y\ :sub:`e`)
saturation                sat10(v) = -512 if v < -512, 511 if v > 511, else v
slope bin                 bin = k\ :sub:`f`\ [11:6], selecting the coefficients a, b, c, d
quadratic form            q = a r\ :sub:`x`\ :sup:`2` + b r\ :sub:`x` r\ :sub:`y` + c r\ :sub:`y`\ :sup:`2`
chi-square                chi = clamp((q >>> 12) + d, 0, 4095)
cut                       the pair is kept when chi <= CUT
========================= ==============================================================================

The coefficients a, c and d are unsigned 12-bit numbers, and b is a 12-bit two's complement
number. The constant 180 / 128 is the distance from the fibre plane to the upstream plane in
units of the position per slope unit. q needs 33 bits with its sign.

6 Candidate sort
================

The sort keeps, for each fibre segment, the three kept pairs with the lowest chi-square; on
equal chi-square the lower upstream index ranks first. It writes one 64-bit candidate word for
every fibre segment of the event into the free candidate bank, at the fibre segment's index.
The candidate word is given in the following table.

======= ======================================================
Bits    Field
======= ======================================================
63:62   count of candidates, 0 to 3
61:60   stations of the fibre segment
59:52   candidate 0 upstream index (best)
51:40   candidate 0 chi-square
39:32   candidate 1 upstream index
31:20   candidate 1 chi-square
19:12   candidate 2 upstream index
11:0    candidate 2 chi-square
======= ======================================================

Fields of absent candidates are 0. A candidate bank is two 64x64 macros, and fibre segment f is
at macro f[0] of the bank, address f[6:1].

7 Resolver and output
=====================

7.1 Rounds
----------

The resolver runs rounds over the fibre segments of one event. Each fibre segment f has a
candidate pointer p(f), 0 at the start of the event, and a held flag, initially clear. The
ownership table has one entry per upstream index, with holder, chi-square, stations and event
tag. An entry is empty unless its tag equals the current event's tag.

The proposers of a round are the fibre segments that do not hold at the start of the round and
have p(f) below their candidate count. They propose in increasing fibre index. A proposal of f
offers candidate p(f), with upstream index u and chi-square c, to entry u, and wins when the
entry is empty, when c is lower than the entry's chi-square, or when c is equal and f is lower
than the entry's holder. A winning proposal writes {f, c, stations of f, tag} into entry u and
sets held(f). If the entry had a holder h, held(h) is cleared and p(h) advances by one. A losing
proposal advances p(f) by one and writes the entry back unchanged. Each proposal sees the results
of every earlier proposal of the event.

The resolver runs at most ROUNDS + 1 rounds and stops earlier after a round with no proposers.
A fibre segment displaced during a round proposes again only in the next round.

7.2 Output
----------

After the last round, the resolver sends one match word for every fibre segment f that holds,
in increasing f, with the upstream index and chi-square of candidate p(f) and the stations of
f, then the trailer. The resolver releases the candidate bank and the fibre state only after the
trailer has been accepted, so back-pressure on the east port never loses or changes a word.

7.3 Ownership table
-------------------

The table is the two-port macro O. Port A reads and port B writes. A proposal reads its entry at
clock edge n, the read data is registered at edge n + 1, the compare runs in cycle n + 1, and its
result is written through port B at edge n + 2. The two results that the read can miss, those
written at edges n and n + 1, come from two bypass registers, selected by address matches that
are registered one cycle ahead. The compare keeps three separate signals for rev B: chi-square
equal, proposer index lower, and the final select. The holder's stations pass through the read
register and both bypass registers.

A round starts only after the previous round's last write has landed, so a proposer is never
compared with a result of its own from the same round.

After the last write of an event, the resolver writes two entries blindly, one on each port,
with the finished event's tag, at the next two indices of a sweep pointer that runs over all 256
entries. The event tag then advances by one, modulo 256. Every entry is so rewritten within 128
events, and no entry's tag can wrap onto a live value. After a core reset, the resolver writes
all 256 entries with tag 255, two a cycle for 128 cycles, before the first proposal, and the
event tag starts at 0. STATUS.READY is set when this is done.

7.4 Throughput
--------------

A worst-case event has 128 fibre segments with 16 candidates each, 2,048 pairs. The window
issues them in about 2,048 / LANES cycles plus its stalls (section 4.2), and the resolver and
output take at most 4 x (128 + 5) + 128 = 660 cycles, plus four cycles for the output pipeline,
the trailer and the bank's release after the trailer has been accepted. The figure of merit is
the mean interval between trailers over back-to-back worst-case events in steady state, which
must be at most 2,800 cycles (20 us at 140 MHz). At most 240 upstream segments can lie below
the windows, so the worst-case interval is 1,287 cycles with two lanes and 2,311 with one (run
R25). The bench's workload run, with upstream keys every 8 at WINDOW 63, takes 1,084 and 2,078
cycles (figure bench_event_cycles, runs R09 and R21) and is not the worst case.

8 Registers and ring
====================

8.1 Ring interface
------------------

The ring interface runs on ring_clk. It forwards frames as section 3 of the interface
specification gives, and turns a frame for this block into an access to the core by a four-phase
request and acknowledge. The request (ring domain) and the acknowledge (core domain) each pass a
two-flop synchronizer. Address, write data and read data are held in registers without reset,
stable from before the request rises until after the acknowledge falls.

8.2 Registers
-------------

The registers run on clk. They capture the access when the synchronized request rises, execute
it, and raise the acknowledge, which falls after the synchronized request falls. The request
detector and both flops of the request synchronizer reset to 1, so a request that is still high
when the core leaves reset is ignored until it has fallen.

A request that rises in the first 31 clk cycles after a core reset ends is ignored as well,
until it falls. The ring can raise a request up to 172 ns (24 clk cycles) after a short core
reset has started, before its synchronized core-reset flag shows the reset, and it then aborts
that request and reports error. Its next request reaches the core at the earliest 265 ns (37
clk cycles) after the reset ends. The window lies between the two, so a request that a short
reset aborts never takes effect. A coefficient write that a core reset meets in its grant
cycle or later still takes effect, although its frame reports error (section 24). The bound holds for a ring_clk period of 50 ns and a clk period of
7.142 ns, and must be derived again if either changes.

8.3 Coefficient access
----------------------

A ring access to coefficients asks the window for a bubble. The window leaves the lanes' address
stage empty for one cycle, and in that cycle the ring access uses every lane's coefficient
memory: a write updates all copies through the bit mask with the read enable low, and a read
uses lane 0's copy. The lanes' read-data registers and later stages advance as usual, so no
pair in flight sees another bin's data. The window grants the bubble within two cycles of the
request. With the bubble in cycle g, the memory samples the address at the edge that ends cycle
g, lane 0's read-data register captures the word at the next edge, and the registers copy it at
the edge after that into their own read-data register.

9 Resets and power-up
=====================

Each domain has a reset synchronizer with asynchronous assert and synchronous release, bypassed
when scan_mode is 1. Memories are never reset.

A core reset clears every core register to its reset value: the writers' banks become free, all
events in flight are lost without trailers, the registers return to their reset values, and the
ownership table is initialized again (section 7.3). While the core is in reset, up_ready,
fib_ready and match_valid are low. A stream interrupted by a core reset continues on the ports
after it, so its first bank after the reset is truncated and is discarded by the rules of
section 3.

The ring domain holds a core-reset flag, which the core reset sets asynchronously and which is
used only through a two-flop ring_clk synchronizer. While the synchronized flag is set, a pending
access is aborted and reports error, and a new access reports error without a request. The flag
is cleared once the synchronized copy has aborted the access and the synchronized core reset
has been released, so it stays set for at least two ring_clk cycles after the core leaves reset.
A ring reset clears the flag and its synchronizer.

A ring reset clears the ring interface. While it lasts, ring_out_frame is low and frames are
dropped, and after it forwarding restarts with the first cycle in which ring_in_frame is low. A
ring reset during an access may or may not complete that access, and changes no other register.

The registers with a reset whose outputs reach a coefficient memory's enable, write or address
(the window's grant and lane valids, the registers' write flag and, from rev C on, each lane's
held flag) are cleared at the first clk edge of a core reset and not asynchronously. The
address registers of that cone have no reset. The memories' control pins therefore change only
at clk edges and a core reset changes no coefficient word, and a write whose grant cycle the
reset falls in completes at the edge that ends that cycle (section 24). Every other core
register with a reset is cleared asynchronously.

After power-up the coefficient memories hold random data and must be written over the ring
before the first event.

10 Internal interfaces
======================

The units meet at the interfaces below, which let them be designed and tested apart. Widths are
in bits, and every signal is on clk unless stated.

10.1 Writers and window
-----------------------

Each writer owns both of its list banks' memory ports and places the window's reads onto them.
The signals are listed in the following table.

================= ====== ========= ==============================================================
Signal            Width  Direction Meaning
================= ====== ========= ==============================================================
bank_full         2      to window bank b is full (level)
bank_event        2 x 8  to window event number of bank b
bank_count        2 x 9  to window received segment count of bank b (8 bits for fibre)
bank_flags        2 x 4  to window ORDER, COUNT, OVERFLOW, FORMAT of bank b
bank_release      2      to writer one-cycle pulse: bank b is free again
read_enable       2      to writer read bank b in this cycle
read_address      8      to writer address of the read
================= ====== ========= ==============================================================

The read data go from the memory wrappers straight to the window, which registers them.

10.2 Window, lanes and sort
---------------------------

The window drives each lane with a pair valid, the slope bin, the fibre segment's x, y, tx and
ty, and the upstream segment's x, y and index. Each lane returns, LANE_LATENCY cycles later
(sma_pkg), a result valid that is high when the pair was valid and kept by the cut, with the
chi-square and the upstream index. The window passes a three-bit sideband to the sort through a
delay line of the same latency, which marks the last cycle of each fibre segment with its
stations, and the end of the event. The sort counts the fibre segments itself, and takes the
event number and the trailer flags from registers of the window, which hold them until the next
end marker, at least LANE_LATENCY + 4 cycles later. The window starts an event, or discards one,
only with a credit for a free candidate bank, which the sort returns when the resolver releases
the bank.

10.3 Sort and resolver
----------------------

The sort writes candidate words through a write port of the resolver (bank, fibre index, word).
At the end of an event it passes the bank to the resolver with the event number, the fibre count
and the trailer flags. The resolver returns the bank with a one-cycle pulse after the trailer
has been accepted.

10.4 Registers, ring and units
------------------------------

The ring interface gives the registers a request (ring_clk), write, coefficient, address and
write data; the registers return an acknowledge (clk) and read data. The registers drive CUT,
WINDOW and ROUNDS to the units, ask the window for a coefficient bubble and receive the grant,
drive the coefficient write data and bin to the lanes, and count pulses from the resolver
(trailer sent, with its flags) and the window (overflow). OVERFLOW_STICKY is a register of the
resolver whose input is 0 in rev A. Rev B clears it from the registers' STATUS write decode,
which rev A already has for the other sticky bits.

11 Memories
===========

11.1 Instances
--------------

At LANES = 2 the block contains 11 macros of the kit's SRAM library. Each macro sits inside a
wrapper module as the instance u_macro, and every wrapper is instantiated in ``sma``. The short
names are those of the floorplan (section 13). The instances are listed in the following table.

==================== ===== ================== ==============================================
Instance             Name  Wrapper            Contents
==================== ===== ================== ==============================================
u_up_list0           U0    sma_sram_1p_256x48 upstream list bank 0
u_up_list1           U1    sma_sram_1p_256x48 upstream list bank 1
u_fib_list0          F0    sma_sram_1p_256x48 fibre list bank 0
u_fib_list1          F1    sma_sram_1p_256x48 fibre list bank 1
g_lane[0].u_coef_ram K0    sma_sram_1p_64x64  coefficients of lane 0
g_lane[1].u_coef_ram K1    sma_sram_1p_64x64  coefficients of lane 1
u_cand_ram0          C0    sma_sram_1p_64x64  candidate bank 0, even fibre segments
u_cand_ram1          C1    sma_sram_1p_64x64  candidate bank 0, odd fibre segments
u_cand_ram2          C2    sma_sram_1p_64x64  candidate bank 1, even fibre segments
u_cand_ram3          C3    sma_sram_1p_64x64  candidate bank 1, odd fibre segments
u_owner_ram          O     sma_sram_2p_256x32 ownership table
==================== ===== ================== ==============================================

With LANES = 3 a third coefficient macro, g_lane[2].u_coef_ram, is added. The block then holds
12 macros with 733,100 um2 in all, and the floorplan must be redrawn, because a third 64.36 um
strip with its 10 um gap raises the east column by about 75 um.

11.2 Macros
-----------

The sizes are read from the kit's LEF views, and the areas follow from them. They are given in
the following table.

=============================== =============== ===== =============== ==========
Macro                           Size (um)       Count Area each (um2) Area (um2)
=============================== =============== ===== =============== ==========
RM_IHPSG13_1P_256x48_c2_bm_bist 596.48 x 118.78 4     70,850          283,400
RM_IHPSG13_1P_64x64_c2_bm_bist  784.48 x 64.36  6     50,489          302,935
RM_IHPSG13_2P_256x32_c2_bm_bist 702.83 x 136.97 1     96,267          96,267
total                                           11                    682,600
=============================== =============== ===== =============== ==========

In each of these views every signal pin lies on Metal2 along one long edge (the south edge as
drawn), the supply pins VDD!, VDDARRAY! and VSS! are vertical Metal4 stripes over the full
height, and the obstructions cover Metal1 to Metal4. Sections 13 and 14 place and supply the
macros from these facts.

11.3 Wrappers
-------------

Every wrapper ties A_DLY, and B_DLY on the two-port macro, to 1, which the kit's documentation of
the macros makes mandatory. It holds all BIST inputs at 0, so only the functional pins are used.
The read enable is the inverse of the write enable. The list and ownership wrappers write all
bits, and the 64x64 wrapper passes a bit mask, which the coefficient write of section 8.3 uses.
Port A of the ownership table only reads and port B only writes, so B_REN is held at 0 and B_DOUT
is left open. The two-port macro does not handle a read and a write of one address in the same
cycle, which is why the resolver bypasses its own recent writes (section 7.3).

11.4 Read and write timing
--------------------------

Every read data output is captured by a register placed along the macro's pin edge, with no logic
in front of it. The slow Liberty views (1.08 V, 125 C) give the following times from the rising
clock to a rising read data output.

=============================== ================ ================== ===============
Macro                           8 ps, 0.8 fF     0.19 ns, 34 fF     0.6 ns, 64 fF
=============================== ================ ================== ===============
RM_IHPSG13_1P_256x48_c2_bm_bist 5.26 ns          5.40 ns            5.57 ns
RM_IHPSG13_2P_256x32_c2_bm_bist 5.25 ns          5.40 ns            5.57 ns
RM_IHPSG13_1P_64x64_c2_bm_bist  5.15 ns          5.29 ns            5.46 ns
=============================== ================ ================== ===============

The column heads give the clock slew and the load. A falling output is about 0.11 ns faster. With
5.40 ns, the 5% derate, 0.215 ns of uncertainty and 0.35 ns of setup at the capturing scan flop,
the read path keeps 7.142 - 0.215 - 0.35 - 1.05 x 5.40 = 0.91 ns for its wire. That is enough
for a short wire to a register beside the pins, but one level of logic with the fanout and wire
of a read bus would use it up, so all logic on read data starts from that register.

On the input side the setup times are small or negative, but the slow views ask for about 1.0 ns
of hold on write data and about 0.9 ns on the address with clock and data slews near 0.1 ns (0.3
to 0.4 ns at the fast corner). A register with a short wire gives less than that, so hold cells are planned
in front of these inputs (section 16.6).

11.5 Contents after power-up
----------------------------

Memories are never reset and power up with random contents. Within an event the list and
candidate banks are always written before they are read, and the ownership table is initialized
after every core reset (section 7.3). The coefficient memories must be written over the ring
before the first event.

12 Clocks, resets and test
==========================

12.1 Clocks and modes
---------------------

The core runs on clk and the ring interface on ring_clk, each from its own pin. The two clocks
are asynchronous in both modes, and no path between them is timed against a clock edge. The modes
are given in the following table.

===== ========= ============= ===================== ==========================
Mode  clk (ns)  ring_clk (ns) scan_mode and scan_en Use
===== ========= ============= ===================== ==========================
func  7.142     50            0 and 0               operation
shift 40        40            1 and 1               scan shift at 25 MHz
===== ========= ============= ===================== ==========================

Both modes use 0.215 ns of setup and 0.05 ns of hold uncertainty on both clocks, and a derate of
5% early and late on cells and nets. 140 MHz is a period of 7.142857 ns. The nearest picosecond,
7.143 ns, would time the block at 139.997 MHz, below the target, so the period is rounded down to
7.142 ns (140.016 MHz).

12.2 Crossings
--------------

Every crossing between the domains serves the register access of section 8 or its abort on a
core reset. The crossings are listed in the following table.

=========================== ================= ==================================================================
Signal                      Direction         Treatment
=========================== ================= ==================================================================
request                     ring_clk to clk   two-flop synchronizer, both flops reset to 1
acknowledge                 clk to ring_clk   two-flop synchronizer
address, write data, type   ring_clk to clk   held registers without reset, used after the synchronized request rises
read data                   clk to ring_clk   held register without reset, used after the synchronized acknowledge rises
core-reset flag             core reset to     set asynchronously, used only through a two-flop ring_clk synchronizer
                            ring_clk
=========================== ================= ==================================================================

Held data are stable from before the request rises until after the acknowledge falls, so each is
used at least two destination cycles after its last change. The constraints bound every path
between the domains to 7.0 ns, below the shorter period of either mode, so held data have settled
before a synchronized strobe uses them. Hold is not checked between the domains.

The reset pins rst_n and ring_rst_n are asynchronous to both clocks and are bounded to 7.0 ns in
the same way. In func they clear only the two flops of their own synchronizer, and the
synchronizer outputs are timed for recovery and removal against their own clock at every other
clear. The exceptions are the three ring_clk flops that the core reset clears (the core-reset
flag and the two flops of its release synchronizer), which are crossings and are bounded like the
others. In shift, scan_mode bypasses both synchronizers, so every clear is reached from the pins
and is bounded instead of timed.

The timing exceptions are given in the following table, with the endpoints that each covers on
the routed layout of run R06. Every bound leaves out clock latency.

==================== ===================== ===== ============================== ==============================================
Constraint           From and to           Mode  Endpoints covered              Reason
==================== ===================== ===== ============================== ==============================================
set_max_delay 7.0    rst_n and ring_rst_n  func  4 clear pins                   The pins are asynchronous to both clocks. The
                     to the synchronizer                                        synchronizer outputs stay timed for recovery
                     flops                                                      and removal at the other 1,150 clears.
set_false_path -hold rst_n and ring_rst_n  func  4 clear pins                   Removal from an asynchronous pin has no common
                     to the synchronizer                                        clock edge.
                     flops
set_max_delay 7.0    rst_n and ring_rst_n  shift 1,157 clear pins (1,060        scan_mode bypasses both synchronizers, so the
                     to every register           registers, 93 spare flops,     pins clear every register directly.
                     clear                       4 synchronizer flops)
set_false_path -hold rst_n and ring_rst_n  shift 1,157 clear pins               Removal from an asynchronous pin has no common
                     to every register                                          clock edge.
                     clear
set_max_delay 7.0    clk to ring_clk       both  49 D pins in both modes, and   Read data (48 bits) and the first acknowledge
                                                 3 clear or set pins in func    flop. In func also the core-reset flag's set
                                                                                and the clears of its release synchronizer.
set_max_delay 7.0    ring_clk to clk       both  60 D pins                      The first request flop and the 59 bits that
                                                                                take the held access fields on the
                                                                                synchronized request (access data, address
                                                                                and type, state, coefficient request and
                                                                                write).
set_false_path -hold clk to ring_clk       both  as the bound from clk          The domains have no common clock edge.
set_false_path -hold ring_clk to clk       both  60 D pins                      The domains have no common clock edge.
==================== ===================== ===== ============================== ==============================================

No exception covers a memory pin or an output port. No multicycle path is used, and no path
within one clock is cut. The case analysis on scan_mode and scan_en that selects the mode (section
12.1) holds the scan-enable pins of the 4,229 scan flops and the select of both reset bypasses.

The sign-off adds up the endpoints of each exception in each mode. On the routed layout of run R06 this
gives 232 excepted endpoints in func and 2,532 in shift, 2,764 in all, against 10,176 timed
endpoints in each mode.

12.3 Resets
-----------

rst_n resets the core through u_core_reset, and ring_rst_n resets the ring interface through
u_ring_reset. Each is an instance of sma_reset_sync on its own clock, which asserts
asynchronously and releases on the second rising clock edge after its pin rises. When scan_mode
is 1 both synchronizers are bypassed, so the tester drives every register's reset directly from
the pins. The registers that drive the coefficient memories' controls take the core reset at
their D input instead (section 24). Section 9 gives what a reset of one domain alone does.

12.4 Clock gates
----------------

Clock gates are instances of sma_clock_gate, which holds the kit's latch-based gate
sg13g2_slgcp_1. Its SCE input is driven by scan_en, so every gated register receives the clock
during shift, whatever its enable.

12.5 Scan
---------

Every flop is replaced by a scan flop after the floorplan, and the flops are joined
into eight chains. Chain n runs from scan_in[n] to scan_out[n]. scan_out is driven low in the RTL
and connected by the scan stage. The chains are given in the following table.

======= ========= ===========================================================
Chain   Clock     Contents
======= ========= ===========================================================
0 to 6  clk       all clk registers and clk spare flops, balanced in length
7       ring_clk  all ring_clk registers and ring_clk spare flops
======= ========= ===========================================================

No chain crosses a clock domain, so no lockup latch is needed. The chains are stitched in
placement order after the first global placement, which keeps scan wires short. The spare flops
are included, so they are tested and start from a known value. No chain ends on the first flop
of a synchronizer, because that flop must drive only the second flop beside it to keep its
resolution time, while the last flop of a chain also drives the wire to its scan_out pin.

The chains are flushed in simulation on every routed netlist. In rev B, whose sticky register
(section 15.2) has a D input that is no longer constant, five single captures are also
simulated on the routed netlist: set, clear, keep, keep on a write without bit 1, and a set in
the cycle of a clear. Each shifts in the conditions, pulses clk once with scan_en low and
scan_mode high, and shifts out, and the sticky bit and its two neighbours on each side of chain
4 must hold the values that the netlist's gates give. Rev A's netlist, whose D input is tied
low, must fail the four cases in which the bit is 1 after the capture.

13 Floorplan
============

13.1 Rules
----------

The macros are long strips with all signal pins on Metal2 along one long edge, and they block
Metal1 to Metal4 over their whole area. Metal5 is horizontal, so a wire can pass over a macro
only from east to west, and every north-south net must pass beside it. The floorplan follows
these rules:

- Every macro keeps its long side east to west, either unrotated (R0, pins on the south edge) or
  mirrored about the x axis (MX, pins on the north edge), so that Metal5 can cross it.
- Every macro is flush with a core edge, or with the east routing strip, so no strip of rows is
  cut off between a macro and the edge.
- Macros face their pins to a channel, which holds the registers and logic that serve them.
- Macros that stand back to back keep a gap of 10 um for spacing and the supply straps. The gap
  holds no rows, because cells in it could be wired only from its ends.
- A corridor about 155 um wide and free of macros runs from the north edge to the south edge,
  between a west tower (lists and ownership table) and an east tower (coefficients and candidates).
  It carries the north-south nets of the block's west half.
- A routing strip 31.68 um wide and without rows runs along the east core edge beside K1, C0, C1
  and C2. It carries the north-south nets between B1, B2 and B3 at the east end, the candidate
  memories' write data and the sticky bit's wires of rev B among them.
- No signal wire runs along a die margin. The margins are closed to the layers that run along
  them (Metal2 and Metal4 at the west and east edges, Metal3 and Metal5 at the south and north
  edges), which leaves the pins' own layer open across them.

13.2 Regions
------------

The floorplan of rev A's final layout has a core of 1,540.32 x 1,028.16 um (section 16.2).
Coordinates are in um from the core's south-west corner. The regions are listed from north to
south in the following table.

========= ============== ============== ====================================================================
Region    x              y              Contents
========= ============== ============== ====================================================================
F0, R0    0 to 596       909 to 1,028   fibre list bank 0
A1        0 to 596       804 to 904     fibre list ports, fibre side of the window
F1, MX    0 to 596       680 to 799     fibre list bank 1
U0, R0    0 to 596       551 to 670     upstream list bank 0
A2        0 to 596       437 to 546     upstream writer, upstream list ports, upstream side of the window
U1, MX    0 to 596       313 to 432     upstream list bank 1
A3        0 to 596       142 to 308     resolver, ownership loop, fibre state
O, MX     0 to 703       0 to 137       ownership table
corridor  601 to 756     0 to 1,028     north port and fibre writer at the top, lane inputs beside B1,
                                        window below, south pins at its foot
K0, R0    756 to 1,540   964 to 1,028   coefficients of lane 0
B1        756 to 1,540   549 to 959     lanes, sort, registers, ring interface
K1, MX    724 to 1,509   480 to 544     coefficients of lane 1
C0, R0    724 to 1,509   406 to 470     candidate bank 0, even fibre segments
B2        756 to 1,540   338 to 401     bank 0 write port, candidate fetch
C1, MX    724 to 1,509   268 to 333     candidate bank 0, odd fibre segments
C2, R0    724 to 1,509   194 to 258     candidate bank 1, even fibre segments
B3        756 to 1,540   69 to 189      bank 1 write port, candidate fetch, output stage, east pins
C3, MX    756 to 1,540   0 to 64        candidate bank 1, odd fibre segments
strip     1,509 to 1,540 194 to 544     routing only, beside K1, C0, C1 and C2
========= ============== ============== ====================================================================

The corridor's foot is cut by O up to x = 703 below y = 137, and C3 stands east of it below
y = 64, so the foot is 53 um wide. It holds only the south pins' buffers and is kept free of logic
by a soft blockage during global placement. The 10 um gaps between F1 and U0, K1 and C0, and C1
and C2 hold no rows. The junction above O's north-east corner (x 640 to 756, y 142 to 205),
where A3, the corridor and B3 meet, is held under 40% during global placement, because the
resolver's nets to the candidate fetch and the output stage cross there.

13.3 Channel sizes
------------------

Each channel was sized from the cell area of the units that it holds, at about 60% local density
(the first floorplan's estimate is kept in the architecture). The rows and densities of the placed
and the routed layout at RTL freeze (run R06) and of rev A's final layout (run R07) are given in
the following table.

========= ==== ============ ============ ==== ========== ============ ============
Region    R06  R06 placed   R06 routed   R07  Rows (um2) R07 placed   R07 routed
          rows                           rows
========= ==== ============ ============ ==== ========== ============ ============
A1        26   65.9%        73.1%        26   58,622     68.4%        76.4%
A2        28   65.7%        70.8%        28   63,131     67.5%        75.5%
A3        43   64.7%        67.5%        43   96,952     65.8%        68.9%
corridor  256  62.2%        65.2%        225  131,315    61.9%        64.3%
B1        111  62.9%        65.2%        107  317,291    64.8%        67.2%
B2        12   39.4%        44.9%        16   47,445     35.8%        41.5%
B3        15   34.6%        37.6%        31   91,925     34.0%        36.0%
B4        15   22.8%        23.9%        --   --         --           --
========= ==== ============ ============ ==== ========== ============ ============

The west channels run above 65% because the height of the west tower is fixed by its five macros,
the writers and the window's list ports are pulled to the list memories' pins, and the clock tree
and hold cells raise A1 and A2 by a further 8 points after placement. Held under 62% during
global placement, A1 to A3 came out at 47 to 49% placed, but B1 and the corridor then reached 72%
and 75% routed and the global route overflowed by 465 to 496 tracks in the corridor (two trials
of run R07). B2 and B3 are held under 45% during global placement, because the candidate
memories' wiring runs along them. At 65% to 76% every channel of the west tower and B1 routes
with no global-route overflow and no violation, and rev B's 14 spare cells and 14 new nets
routed in them with no violation (run R08).

13.4 Pins
---------

The pins of each interface face the channel that holds its port registers. They are placed as
given in the following table.

============================= ===== ============================ ==== ==========================
Interface                     Edge  Span (um)                    Pins Channel
============================= ===== ============================ ==== ==========================
west (up_*)                   west  y 437 to 546                 50   A2
north (fib_*)                 north x 601 to 751                 50   corridor, fibre writer
east (match_*)                east  y 90 to 180                  50   B3, output stage
ring, clocks, resets, scan    south x 708 to 751                 40   corridor's foot
============================= ===== ============================ ==== ==========================

13.5 Congestion
---------------

The layout at RTL freeze (run R06) went into detailed routing with 1,306 tracks of global-route
overflow. The router cleared it, but 129 nets ran along the die margins, mostly along the east
edge, and 802 tracks of the overflow lay there. The causes were the following:

- The candidate memories' write data goes to all four of C0 to C3, and their read data comes
  back from all four, so every bit needs a horizontal run along B2 and along B3 and a vertical
  link between them. With the C memories flush east, the only vertical links were the corridor
  and the 15 um east die margin.
- The ring, scan, clock and reset pins lay along the south edge east of the corridor's foot,
  while the registers and the ring interface lie in B1, so their nets ran down the east margin.
- The output stage lay partly in B3 and reached the match pins in band B4 past C3 along the east
  margin.

Rev A's final floorplan removes each cause: the routing strip beside K1, C0, C1 and C2 carries the
candidate memories' vertical links, the south pins sit at the corridor's foot, C3 moves to the
south edge so that B3 holds the output stage next to the match pins, B2 and B3 grow from 12 and
15 rows to 16 and 31, the junction above O is held under 40%, and the die margins are closed. The
overflow by region is given in the following table (the congestion report of the first global
route, counted by the centre of each overfull gcell).

============ ============ ============
Region       R06 (tracks) R07 (tracks)
============ ============ ============
A1 to A3     0            0
corridor     28           34
B1           0            0
B2           130          0
B3           200          2
die margin   802          0
other        72           0
total        1,306        36
============ ============ ============

By layer the R07 overflow is 18 tracks on Metal2, 7 on Metal3, 6 on Metal4 and 5 on Metal5. The 34
tracks in the corridor lie where the corridor is narrowed to 118 um between U1 and C0 and between
U0 and K1, and the window's nets cross there. They vary with the placement's random start: in the
trials of run R07, six starts of this floorplan, with the margins still open, gave 17 to 159
tracks. The target of no overflow is not met, and the
residue is listed as open.

14 Power grid
=============

The standard-cell rails are on Metal1 along the rows. TopMetal1 carries vertical VDD and VSS
straps over the whole core, joined to the rails by via stacks in the channels. Over each macro,
horizontal Metal5 straps cross the macro's vertical Metal4 supply pins (VDD!, VDDARRAY! and VSS!,
with VDDARRAY! on VDD) and are joined to the TopMetal1 straps. Metal5 straps are drawn only over
the macros, so Metal5 stays free for signals in the channels. TopMetal2 belongs to the chip top.

The block's supply pins are its TopMetal1 straps. The static drop is computed with feed points
where these straps cross the chip top's horizontal TopMetal2 straps of the same net, at the pitch
that the integration notes (Ushuaia-SMA integration notes, section 4) state. The limit is 3% of
the supply on each rail (36 mV at 1.20 V), from the block's pins to its cells. It applies at
block level only, and the chip top's own drop comes on top of it. The strap width and pitch are
set by the power grid stage and checked by the sign-off's static drop run.

15 Spares and rev B
===================

15.1 Spare groups
-----------------

A spare group is eight cells whose inputs are tied low by a ninth, a tie cell, one of each type
in the following table.

================= ===================== ==========
Cell              Function              Area (um2)
================= ===================== ==========
sg13g2_nand2_1    NAND2                 7.26
sg13g2_nor2_1     NOR2                  7.26
sg13g2_a21oi_1    AOI21                 9.07
sg13g2_mux2_1     MUX2                  18.14
sg13g2_xor2_1     XOR2                  14.52
sg13g2_inv_1      inverter              5.44
sg13g2_buf_1      buffer                7.26
sg13g2_sdfrbpq_1  scan flop with reset  63.50
sg13g2_tielo      tie low               7.26
group                                   139.71
================= ===================== ==========

The flop takes the reset of its domain and its clock from an existing leaf of that domain's
tree, and it sits on that domain's scan chain. Groups in B4 beside the ring interface carry
ring_clk flops, and all others carry clk flops.

A group must lie within 50 um of every point of every row, and this rule, not the 2% minimum,
sets the count. A circle of 50 um radius covers 7,854 um2, so the 1,047,000 um2 of rows need at
least 134 groups even if no two circles overlapped. Circles that cover a plane must overlap, and
each then serves at most its inscribed hexagon of 6,495 um2, so at least 162 groups are needed.
A square grid with a pitch of 70 um puts every point within 49.5 um of a group and serves
4,900 um2 a group. Fitted to the channels, with whole lines in each channel and lines no more
than about 73 um apart, it gives the counts in the following table.

================================ ============ ===== ========= ======
Region                           Size (um)    Lines Per line  Groups
================================ ============ ===== ========= ======
A1                               596 x 120    2     8         16
A2                               596 x 120    2     8         16
A3                               596 x 217    3     9         27
corridor, north to south         978 x 240    3     17        51
B1                               784 x 440    6     12        72
B2                               784 x 70     1     11        11
B3                               784 x 64     1     11        11
B4                               917 x 102    2     11        22
total                                                         226
================================ ============ ===== ========= ======

That is about 2,000 cells and 31,600 um2, about 6% of the cell area. On the fitted outline the
flow placed 226 groups, 2,034 cells and 31,574 um2, 6.25% of the cell area (run R06). On rev A's
final floorplan, where B4 is gone and B2 and B3 are taller, it placed 230 groups, 2,070 cells and
32,133 um2, 6.3% of the cell area, with every row point within 47.2 um of a group (run R07). The grid
is not adjusted around the resolver's compare in A3. The station compare of rev B takes four
cells, two of them XOR2 and two MUX2 (section 15.5), so it draws on two groups of A3 near the
compare, which the grid's three lines in that channel provide.

15.2 Rev B
----------

Rev B makes two changes, given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Change
     - Rev A
     - Rev B
   * - tie-break on equal chi-square
     - the lower fibre index keeps the segment
     - the holder or proposer with more fibre stations hit keeps the segment, and on equal
       stations the lower fibre index
   * - OVERFLOW_STICKY (STATUS bit 1, trailer bit 19)
     - reads 0
     - set from the event's WINDOW_OVERFLOW when that event's trailer is formed, and included in
       that trailer. Writing 1 to STATUS bit 1 clears it, and a set in the same cycle as a clear
       leaves it set.

In rev B a proposal of f with chi-square c and stations s therefore wins entry u with holder h,
chi-square c\ :sub:`h` and stations s\ :sub:`h` when the entry is empty, when c < c\ :sub:`h`,
when c = c\ :sub:`h` and s > s\ :sub:`h`, or when c = c\ :sub:`h`, s = s\ :sub:`h` and f < h.
The sticky bit in a trailer never reports a later event than the trailer's own.

15.3 Preparation in rev A
-------------------------

Rev A is built so that rev B only rewires spares:

- Every proposal carries its stations, and every ownership entry stores them. The holder's
  stations pass through the read register and both bypass registers to the compare (section 7.3).
- The compare builds chi-square equal, proposer index lower and the select as three separate
  nets, and all three are kept through synthesis and layout.
- The per-event WINDOW_OVERFLOW flag exists where the trailer is formed. Synthesis merges it
  with the trailer state into an AOI22 of the output stage, whose output is the set's inverse.
- The OVERFLOW_STICKY register exists with its input tied to 0 and is kept. Its output drives
  STATUS bit 1 and trailer bit 19.
- The STATUS write strobe exists, and the write data's bit 1 is a register. The strobe is not
  kept by name, and the ECO script finds it as the input that clears ORDER_ERROR with bit 2.
- The resolver loop keeps 1.0 ns of setup slack at the slow corner (section 16.5), and spare
  groups stand beside its compare (section 15.1).

15.4 Metal-only rules
---------------------

Rev B is one ECO script on rev A's routed database, which rewires spare cells only. No instance
is added, moved or resized, the SRAMs are untouched, and a layer XOR of the two layouts is empty
below Metal1. The RTL change is a patch applied to a copy of rev A's RTL. Rev B is compared with
the patched RTL as rev A is with its own (section 18) and is signed off against rev A's limits
in a sign-off configuration of its own.

15.5 ECO plan
-------------

Rev B's logic is mapped by hand onto spare cells. The rev A nets that it taps are found by name
or by their driver and load, never by a number that synthesis gave. The tie-break takes four
cells. In the table, p is the proposer's stations (the compare stage's register), e is the
entry's stations (the kept net entry_stations) and l is the kept net index_lower.

============ ======= ============================== ================================================
Cell         Spare   Inputs                         Function
============ ======= ============================== ================================================
x0           XOR2    p[0], e[0]                     low stations bits differ
m0           MUX2    S = x0, A0 = l, A1 = p[0]      proposer wins on the low bit, else lower index
x1           XOR2    p[1], e[1]                     high stations bits differ
tie          MUX2    S = x1, A0 = m0, A1 = p[1]     proposer wins the tie
============ ======= ============================== ================================================

The AOI21 that forms chi_equal AND index_lower inside the select takes tie in place of l, so
select_proposal becomes entry_empty OR chi_lower OR (chi_equal AND tie). No other load of l
exists. The loop then passes two MUX2 more between the entry and the select, which the reserve
of section 16.5 covers.

The sticky bit takes three NAND2 cells. The register's D input, tied low in rev A, and trailer
bit 19, which in rev A takes the register's output, both take the next value, so a trailer
carries its own event's set.

============ ======= ================================================ ===============================
Cell         Spare   Inputs                                           Function
============ ======= ================================================ ===============================
clear_n      NAND2   STATUS write strobe, write data bit 1            not a clear
keep_n       NAND2   OVERFLOW_STICKY, clear_n                         not (held and not cleared)
next         NAND2   set_n, keep_n                                    set OR (held AND NOT clear)
============ ======= ================================================ ===============================

set_n is the output stage's AOI22 of the trailer state, by bank, with each bank's WINDOW_OVERFLOW
flag, which is the inverse of the set. Synthesis numbers these nets, so the script finds each by
its structure (the registers and kept nets around it) and stops if any is not found exactly once.
The rev B equivalence proof then shows that the taps were the right ones. Each spare is the free
one of its type nearest to the pins that it joins. The script unsets the spares' dont_touch,
moves only the pins named above, routes every net whose pins changed again, the old nets that lost
a pin included, and keeps every cell, fill included, where it stands. No register is added, so
scan and reset are unchanged. Every input of each spare in use is rewired, so none stays on its
group's tie cell.

16 Budgets
==========

16.1 Utilization
----------------

Utilization is the standard-cell area divided by the core area less the macro area. The cell area
includes spares, tie cells, clock tree and repair buffers, and excludes fill. The project's own
script measures it on the placed and routed design, and the target is 56%. On the outline of
section 16.2 the routed layout of the RTL freeze run, from a synthesis netlist of 20,801 cells,
measures 56.1%, with 29,607 cells and 505,323 um2 in 901,094 um2 of core outside the macros, and
rev A's final layout (run R08) 56.7%, with 29,975 cells and 510,610 um2. The
sign-off command's figure utilisation_pct counts the macros as well, which gives about 75% for
this core. It is reported but is not held to the target.

16.2 Core and die
-----------------

The outline was fixed at RTL freeze from the routed cell area. The first full pass, on the first
floorplan's core of 1,620 x 1,081 um, routed 515,596 um2 of cells once its ports were buffered
(run R03). At 56% that needs 920,700 um2
of core outside the macros, and with the macros' 682,600 um2 a core of about 1,603,300 um2. On a
core of that size (1,551.84 x 1,035.72 um) the routed cell area fell to 506,804 um2, which is
54.8%. The smaller channels took 227 spare groups instead of 273 (6,400 um2 less), placement
repair took 1,700 um2 less, and the run's synthesis netlist had 119 cells fewer. The core was
therefore sized again from 506,804 um2, to about 1,587,600 um2, and rounded down to whole rows
(3.78 um) and sites (0.48 um). The die is a 3:2 rectangle around the core with the first
floorplan's margins, the east one 0.3 um wider to keep the core a whole number of sites, and the
core's south-west corner lies on the site and track grids. The outline is given in the following
table.

=============================== ========================== ============
Item                            Size (um)                  Area (um2)
=============================== ========================== ============
die                             1,570.62 x 1,047.08        1,644,565
core                            1,540.32 x 1,028.16        1,583,695
core, in sites and rows         3,209 sites x 272 rows
core origin in the die          (15.36, 11.34)
margins west, east              15.36, 14.94
margins south, north            11.34, 7.58
macros                                                     682,601
core less macros                                           901,094
=============================== ========================== ============

16.3 Register to register
-------------------------

The time that a register-to-register stage has for logic and wire at the slow corner is derived
in the following table. The flop figures are read from the slow Liberty view of the standard
cells at 0.2 ns data slew, 0.17 ns clock slew and 23 fF.

=============================================================== =====
Step                                                            ns
=============================================================== =====
clock period                                                    7.142
less setup uncertainty of 0.215                                 6.927
less setup of sg13g2_sdfrbpq_1, 0.35                            6.577
divided by 1.05 for the late derate                             6.264
less clock-to-output of sg13g2_sdfrbpq_1, 0.47                  5.79
=============================================================== =====

With the plain flop sg13g2_dfrbpq_1 (setup 0.23 ns, clock-to-output 0.42 ns), which synthesis
maps before the scan stage, the same steps give 5.95 ns. A stage is therefore designed for about
5.8 ns of logic and wire. At 0.17 to 0.32 ns a level for the kit's NAND2, AOI21, XOR2 and MUX2 at
0.15 ns slew and 10 fF, that is about 20 to 25 cell levels with their wires. The derate on the
unshared part of the clock tree is not counted here.

16.4 Ports
----------

Port delays count from the mean arrival of the clock at the block's registers. The time left
inside the block is the period less the uncertainty and the outside delay, and after the port
register's setup or clock-to-output and the derate, the rest is for the port buffer and wire.
The figures are given in the following table.

============================== ========= ============ =========== =========
Ports                          Direction Outside (ns) Inside (ns) Wire (ns)
============================== ========= ============ =========== =========
up_valid, up_data              in        3.2          3.73        3.22
up_ready                       out       3.2          3.73        3.08
fib_valid, fib_data            in        3.9          3.03        2.55
fib_ready                      out       3.9          3.03        2.41
match_ready                    in        2.9          4.03        3.50
match_valid, match_data        out       2.9          4.03        3.37
ring_in_data, ring_in_frame    in        20.0         29.79       28.03
ring_out_data, ring_out_frame  out       20.0         29.79       27.90
============================== ========= ============ =========== =========

Every port is registered at the boundary, ready included, through a skid buffer, and the port
registers sit beside the pins, so every figure leaves a wide margin for the spread of the port
registers' clock arrival around the mean.

16.5 Resolver loop
------------------

The loop from the bypass registers through the bypass select and the compare to the write data
of port B keeps at least 1.0 ns of setup slack at the slow corner in rev A. Rev B puts two MUX2 levels
(about 0.55 ns) between index_lower and the select, and reaching spare gates up to 50 um away adds
detours of up to 100 um of wire at about 0.1 ns each, so that path grows by about 0.75 ns with
the derate. The station compare from spare gates runs beside the chi-square compare and may
end after it, and the rest of the reserve covers that. Rev B's sign-off checks the loop at the
slow corner.

16.6 Cells
----------

The cells are planned as follows, to be corrected at the first synthesis. LANES is then set to
the value that brings the placed count nearest 31,000.

=============================================== ======
Unit                                            Cells
=============================================== ======
writers                                         2,000
window                                          5,500
lanes (2)                                       11,000
sort                                            1,500
resolver and output                             4,000
ring, registers, synchronizers                  1,500
spares                                          1,800
clock, scan-enable and reset trees, ties        1,300
hold cells at SRAM inputs                       500
setup repair buffers                            1,900
total                                           31,000
=============================================== ======

The counts measured on the layout of the RTL freeze run are given in the following table,
against the plan. Synthesis gave 20,801 cells, of which the lanes took 7,700, the window 4,200,
the resolver 4,100 and the rest 4,800. LANES = 3 would add about 4,750 synthesized cells and a
twelfth memory, so LANES = 2 is the value nearest the planned 31,000 placed cells.

=============================================== ========== ==========
Item                                            Plan       Measured
=============================================== ========== ==========
synthesized logic                               25,500     20,801
spares                                          1,800      2,034
trees, ties, port, hold and repair buffers      3,700      6,772
placed and routed cells                         31,000     29,607
=============================================== ========== ==========

16.7 Static drop
----------------

The static drop limit of 3% per rail is the block's own. It is measured from the block's
TopMetal1 pins, fed at the chip top's TopMetal2 crossings, and the block is one level, so no
share of it is split inside the block.

16.8 Corner wire values
-----------------------

The layout flow, sign-off and the hand-off extract with the PDK's default rule set, which the
PDK's flow configuration selects. That set has no minimum or maximum version, so the slow and fast
corners are the nominal extraction scaled. Sign-off scales capacitance alone, by one figure for
all layers, and leaves resistance at nominal. The flow needs each layer's resistance and
capacitance at each corner before any extraction, for its estimates during placement, tree
building and repair. It therefore takes each layer's scales from the PDK's alternative minimum,
nominal and maximum rule sets, as the mean ratio of the maximum or minimum set to the nominal
one, and applies them to the default set's values. Only the ratios are used, because the
alternative sets themselves give about 2.5 times the default set's capacitance (run R09). The
scales over Metal2 to Metal5 are compared in the following table (sign-off's from the units of
its SPEFs in run R09).

====== ===================== ==================== ==================== ====================
Corner Flow capacitance      Flow resistance      Sign-off capacitance Sign-off resistance
====== ===================== ==================== ==================== ====================
slow   x 1.135               x 1.1705             x 1.12               x 1.0
fast   x 0.8685              x 0.8295             x 0.88               x 1.0
====== ===================== ==================== ==================== ====================

The flow thus reads about 1.3% more capacitance and 17% more resistance than sign-off at the
slow corner, and about 1.3% less capacitance and 17% less resistance at the fast corner. Its
repair sees the slow corner slightly slower and the fast corner slightly faster than sign-off.

17 RTL freeze
=============

The RTL was frozen at commit 8341624, after the first full pass to GDS and the whole sign-off
had run on it. The outline of section 16.2 was fixed at the same time. A later change to the
RTL needs a reason from a report, a review finding or a failing test, and goes through the
same review as the plan. One such change was made: the round limit compares with greater or
equal (commit f1e82f0), because the test +test=rounds_lowered saw more than four rounds when
ROUNDS was lowered during an event. Rev B changes the frozen RTL only through a patch that is applied to a
copy.

18 Equivalence
==============

Each revision's routed netlist is compared with its RTL in three steps, two of them made by the
sign-off command and one by the project. Every step holds scan_en at 0, so the scan muxes pass
their functional input, and none compares the eight scan_out bits, which scan stitching rewires.
Scan shift and capture are checked by simulation instead (section 12.5). The steps and their
results in run R09, the same for both revisions except where noted, are given in the following
table.

==================== ======================== ================================================
Step                 Compares                 Result
==================== ======================== ================================================
netlist to netlist   routed netlist against   proved: 60 of 60 outputs, the next state, clock
(sign-off)           the synthesized one      and reset of 4,003 of 4,003 registers, 2,848 of
                                              2,848 macro inputs
RTL to netlist       routed netlist against   not a full proof: 60 of 60 outputs proved, the
(sign-off)           the RTL                  next state of 3,867 of 4,003 registers proved
                                              (3,869 in rev B), and 136 of 14,917 compare
                                              points (134 in rev B), the lanes' extrapolation
                                              (s1_extrapolated_x), rest on 64 random runs of
                                              20,000 cycles with no difference
RTL to netlist       routed netlist against   proved: a checked certificate, registers not
(project)            the RTL                  paired one to one, 11 macros compared at their
                                              pins, glitches on clocks and resets not looked
                                              for
==================== ======================== ================================================

For rev B, the RTL is rev A's with the rev B patch applied, and the synthesized netlist of the
first step is the synthesis of that patched RTL.

19 The 160 MHz grade
====================

19.1 Scope
----------

The 160 MHz grade, sma_160, is the next stepping of the part. It has rev B's function, rev A's
ports, clocks, modes and outline (1,570.62 x 1,047.08 um), and rev A's pin positions, layers and
order, so that the chip top's floorplan takes either grade unchanged. clk runs at 6.25 ns in func
at the slow corner, and the bound of the resets and of the paths between clk and ring_clk falls
from 7.0 ns to 6.0 ns. ring_clk, the shift mode, the port delays outside the block and every
other target of this specification stay as they are.

The grade is built from a copy of rev A's sources to which rev B's patch and the grade's own patch
are applied in turn, each exactly. Rev A's sources are not changed, so release 1.0.1's layouts
rebuild as they were. The grade is synthesized, laid out and signed off on its own, with its own
constraints (``constraints/sma_160``). Its memories, power grid and macro placement are rev A's;
its clock tree, spare grid, region holds and tie cells differ (sections 19.7 and 19.8).

19.2 Register to register
-------------------------

At 6.25 ns the steps of section 16.3 give the figures in the following table.

=============================================================== =====
Step                                                            ns
=============================================================== =====
clock period                                                    6.25
less setup uncertainty of 0.215                                 6.035
less setup of sg13g2_sdfrbpq_1, 0.35                            5.685
divided by 1.05 for the late derate                             5.414
less clock-to-output of sg13g2_sdfrbpq_1, 0.47                  4.94
=============================================================== =====

A stage has about 4.9 ns of logic and wire, 0.85 ns less than at 140 MHz, or about 17 to 21 cell
levels. Rev B's released layout, timed at 6.25 ns with its sign-off parasitics, had 16 failing
endpoints (run R10): 14 in the port skids behind up_valid and fib_valid (section 19.3) and two in
lane 0's stage 3 (s2_residual_y to s3_inner_y, -0.071 ns). The next 36, with 0.05 to 0.1 ns, were
the memory read captures (section 19.5). The grade's synthesis and repair at 6.25 ns close the
lanes with no RTL change: the grade's placed layout, with scan flops, clock gates, OCV and
uncertainty in and before the clock tree, had a worst setup slack of +0.164 ns at the slow corner
(run R12). A placed layout whose worst slack there is below -5% of the period (-0.31 ns) needs
its long paths fixed in the RTL. No long path needed an RTL change besides the ports.

19.3 Ports
----------

The port budgets of section 16.4 at 6.25 ns are given in the following table. The outside delays
are unchanged, so the time inside the block falls by the whole 0.892 ns.

============================== ========= ============ =========== =========
Ports                          Direction Outside (ns) Inside (ns) Wire (ns)
============================== ========= ============ =========== =========
up_valid, up_data              in        3.2          2.835       2.37
up_ready                       out       3.2          2.835       2.23
fib_valid, fib_data            in        3.9          2.135       1.70
fib_ready                      out       3.9          2.135       1.56
match_ready                    in        2.9          3.135       2.65
match_valid, match_data        out       2.9          3.135       2.52
============================== ========= ============ =========== =========

In rev A and rev B the west and north ports enter a skid buffer whose registers load on the
port's valid. up_valid drives the load enables of 96 skid registers through the port buffer and a
tree of three levels, and in rev B's layout timed at 6.25 ns the path from up_valid to
u_up_writer.u_skid.out_data[9] took 2.972 ns of the 2.835 ns inside the block, a miss of 0.137
ns before the clock's spread is counted and of 0.271 ns with it (run R10). fib_valid missed by
0.033 ns. Balancing the tree recovers only about 0.075 ns, so the grade changes the RTL.

In the grade, both writers take their port into sma_input_skid, a port register and a
three-entry buffer:

- The port register takes the data pins at every edge, with no enable, and takes valid AND ready
  into its valid bit. The data pins drive only a register's D input, the valid pin one AND gate
  in front of one, and in_ready is itself a register.
- The buffer is the output register and two skid entries. A beat taken at an edge enters the
  buffer one edge later, so one more beat can be in flight than in rev B's skid.
- in_ready falls at the edge after which two beats are held while the output is stalled. The beat
  that the port register took at that edge is the extra one, and fills the third entry. No beat is
  taken while in_ready is low, and in_ready rises again at the edge after the output has taken a
  beat.

The port's valid/ready rules are those of the interface specification (section 1): a beat
passes at an edge where valid and ready are both high, ready is a register, and the sender may
hold valid high with ready low. Only the latency from the pins to the writer grows, by one
cycle. The unit bench ``grade/sma_input_skid_tb.sv`` shows the buffer full with the extra beat in
flight: with out_ready low and beats offered back to back, in_ready falls after the second beat
is held, the third arrives from the port register, and in_ready stays low while three are held.
It also streams 400 beats in 400 edges and runs 192,451 cycles of random valid, ready and reset
against a model (``make check-skid``; a copy that drops the extra beat fails,
``make check-skid-bad``).

On the grade's routed layout with its sign-off parasitics the worst input paths had
+1.778 ns (west, up_data[32] to its port register) and +0.951 ns (north, fib_data[18] to its
port register) of setup slack at the slow corner, and match_ready +0.738 ns. The outputs had
+2.023 ns (up_ready), +0.986 ns (fib_ready) and +1.880 ns (match_data[23]). The figures are from
``make g160-port-slack`` (run R12).

19.4 Resolver loop
------------------

In the grade the tie-break of rev B is RTL, synthesized with the rest, so the loop of section 16.5
holds no spare cells. The loop must keep a reserve for a later metal-only change in it, which
the grade sets to 0.55 ns. One spare MUX2 level takes about 0.28 ns at the slow corner with the
late derate. The wires to a spare group and back are routed along the grid, and with the groups
on a 66 um grid the nearest group lies up to 66 um of route away from any point, so the two
wires take up to 132 um, or about 0.27 ns at 0.1 ns for 50 um. The project's loop check holds the
grade to that reserve on its routed layout with its sign-off parasitics. The worst loop endpoint,
u_owner_ram's B_DIN[24] from u_resolver.tag[2], had +1.128 ns (run R12).

Back-to-back proposals to one segment on equal chi-square are resolved by rev B's rule of section
15.2 in one cycle, as at 140 MHz: the holder or proposer with more fibre stations hit keeps the
segment, and on equal stations the lower fibre index. The period changes, the cycle-level
behaviour does not. The bench's resolver case, whose back_to_back phase sends eight proposals in
a row with equal chi-square and stations 0, 1, 2 and 3 in turn to one upstream segment, and rev
B's tie-break phases run on the grade at 6.25 ns.

19.5 Memory access
------------------

With the figures of section 11.4, a read data capture at 6.25 ns keeps 6.25 - 0.215 - 0.35 -
1.05 x 5.40 = 0.015 ns for its wire at a clock slew of 0.19 ns and a load of 34 fF, and 0.16 ns
with 5.26 ns at 8 ps and 0.8 fF, against 0.91 ns at 140 MHz. The read paths are therefore the
grade's critical paths, and the layout must hold three things: the capture registers stand
beside the memories' pin edges with no logic in front of them, as in rev A, so that the read data
pins see a few fF, and the memories' clock pins have a sharp slew. The grade's tree balances the
memory clock pins into the registers' spread (section 19.8) but does not hold a memory's clock
ahead of its capture registers', so a read path can lose up to the spread, and sign-off's setup
check at the slow corner judges every read path as built. The grade's worst setup path is one,
given in the following table (run R12).

============================================================== ========
Step, from u_owner_ram's A_DOUT[27] to stored_holder[2]          ns
============================================================== ========
clock at u_owner_ram's A_CLK, late derate, clock slew 0.064 ns  1.508
read access, late derate, 5.2 fF                                5.560
arrival at u_resolver.u_compare.stored_holder[2]               7.068
clock at the register, early derate, one period later           7.604
less uncertainty                                               -0.215
common clock path (clk pin to clock_zone_0), pessimism removed +0.041
less setup of sg13g2_sdfrbpq_1                                 -0.324
required                                                        7.107
slack                                                          +0.038
============================================================== ========

The memory's clock comes 0.154 ns after the register's, with the derates, because the resolver's
compare registers lie in the corridor's south branch and the ownership table on A3's.

19.6 Crossings and reset
------------------------

Every path between clk and ring_clk, and from rst_n and ring_rst_n, is bounded to 6.0 ns in both
modes, below the shorter period of either clock. The held data of section 12.2 are used at least
two destination cycles after their last change, 12.5 ns at clk, so the bound leaves 6.5 ns. The
synchronizers are two flops as in rev A. The chip top must keep the same 6.0 ns bound on its own
paths to rst_n and ring_rst_n and between the two clocks; the integration notes state it with the
grade's views (section 11).

The window of section 8.2 is derived again for 6.25 ns. A request that the ring raises before its
synchronized core-reset flag shows a short core reset comes at most 150 ns (three ring_clk
cycles) after the reset starts, and reaches the core's request synchronizer within the 6.0 ns
bound and its output within three clk cycles: 150 + 6.0 + 3 x 6.25 = 174.75 ns, or 28 clk cycles.
The ring's next request reaches the core at the earliest 265 ns after the reset ends, 42 clk
cycles at 6.25 ns. The window of 31 cycles is 193.75 ns, so it lies between the two with 19 ns
to spare below and 71 ns above. At 7.142 ns the same steps give 178.4 ns, a window of 221.4 ns
and 265 ns, 43 ns to spare on each side. The window needs no change. The bench's reset cases run
at 6.25 ns in the grade's sign-off.

19.7 Floorplan
--------------

The macros, the supply grid and the pins are rev A's. The grade's first layout with rev A's
settings (run R10) routed with 72 tracks of global-route overflow, 67 of them in the corridor,
and the following holds were added in global placement (run R11):

- The narrows, the corridor between y = 430 and 620 where U0 and U1 face K1 and C0, are held at
  45%, so that the window's cells leave the vertical tracks to its nets.
- The junction grows to the corridor's whole width up to y = 260 and is held at 15%, because the
  resolver's nets to the output stage and the south pins' nets cross it horizontally.

The spare grid's pitch falls from 70 to 66 um, because legalization moved one group in B2 to 50.2
um from a row point at 70 um. The grid stays one rule for the whole block, and costs 23 groups more
than rev A's. The groups are legalized once they are made and then held in place. Neighbouring tied
inputs of one memory that take the same constant share a tie cell, up to the fanout limit of 8 and
within 24 um along the pin edge, after the placement's repair and again after the last repair on
global routes. This kept the grade's utilization inside the tolerance of section 16.1 (60.3%
without it, run R11).

A1 to A3 and B1 route at 74 to 78%, above the aim of about 65% (run R12). The west tower's
channels hold the writers with their port registers, the window's two sides and the resolver in
rows that five memories fix, and the trials that moved cells out of them (run R11) overflowed the
corridor and the east strip by hundreds of tracks. The densities are listed as open.

19.8 Clock tree
---------------

Rev A's tree, built by the tree builder over the whole block, had nets that ran round the ends of
memory strips, whose sinks then came late, and a register arrival spread of 0.369 ns on the
maximum-RC SPEF (release 1.0.1). The grade's tree is built in channels:

- A trunk of sg13g2_buf_16 runs along the corridor's spine, the part of the corridor that no
  memory reaches, in three zones.
- Each channel (A1 to A3, B1 to B3 and the corridor's parts) gets a root at its mouth on the
  spine, and the tree builder builds each channel's tree below its root alone, from the leaves
  up: the clock gates' trees first, then the mouths and the branches.
- Nets over Liberty's fanout limit are split in order along their longer side.
- The branches are balanced to the latest with pad buffers in steps of about 0.1 ns, with the
  flow's own wire values at the slow corner.
- No tree net has pins on both sides of a memory, so none routes round a memory strip. The tree's
  cells are then held, and repair does not touch them.

The project's skew check on the grade's routed layout and the flow's maximum-RC SPEF gave a
register arrival spread of 0.199 ns at the slow corner (1.352 to 1.551 ns) and 0.056 ns at the
fast corner, with the 12 memory clock pins at 1.392 to 1.495 ns, inside the registers' spread
(run R12). The crossing check found no tree net across a memory. With this tree, sign-off's worst
hold slack was +0.049 ns at the fast corner and +0.141 ns at the slow corner.

19.9 Spares
-----------

The grade has 253 spare groups, 2,277 cells and 35,346 um2, 6.59% of the cell area, every row
point within 47.0 um of a group, 246 spare flops on clk leaves and 7 on ring_clk leaves, all on
the scan chains (run R12). The tree is built after the spares, so its leaves are clustered over
every register, spares included, and 15 spare flops sit on leaves that clock no register of the
design, which the spare check notes. Such a leaf is a leaf of the balanced tree, and its flops
are in the measured spread.

19.10 Equivalence and test
--------------------------

The grade's routed netlist is compared with its patched RTL in the three steps of section 18. In
run R12 the netlist-to-netlist step and the project's proof passed in full, and sign-off's
RTL-to-netlist step proved every output and left 130 of 15,505 compare points, the lanes'
extrapolation again, to random runs of 20,000 cycles with no difference. The grade's bench runs
at 6.25 ns with the races cases generated for that period, and its event interval on the
workload run is 1,084 cycles as at 140 MHz. The scan chains are flushed, and the sticky
register's five captures are simulated on the grade's routed netlist, as for rev B.

20 Rev C
========

20.1 Scope
----------

Rev C, sma_revc, is a full-layer revision of the 140 MHz part at lower power. It has rev B's
function at the ports, rev A's clocks, modes, constraints, outline (1,570.62 x 1,047.08 um), pin
positions and pin order, and every target of this specification. Its power on the bench's
workload run, at the typical corner in func, must be at most 32.6 mW, which is 85% of rev B's
38.34 mW (32.589 mW) rounded to 0.1 mW.
The 11 memories and their contents are rev A's. Logic, clock gating, clock tree and layout
settings are its own.

Rev C is built from a copy of rev A's sources to which rev B's patch and rev C's own patch
(``revc/sma_revc.patch``) are applied in turn, each exactly. Rev A's sources do not change, so
releases 1.0.1 and 1.1 rebuild as they were. Its cases are rev B's, written again by the patched
copy's model, so their stimulus is rev B's line for line.

20.2 Power of rev B
-------------------

Rev B's power was measured on its released layout before any change, by the sign-off command on
the workload run (184.03 us, 25,767 cycles of clk, run R13). The figures by group are given in
the following table, in mW.

============================ ======== ===========================================================
Group                        Rev B    Main part
============================ ======== ===========================================================
registers                    17.797   every register but those behind rev A's 24 gates clocked
                                      in every cycle
clock tree                   7.354    buffers of the tree, running whatever the core does
memories                     9.900    K0 and K1 4.682, lists 2.501, candidate banks 2.346, O 0.381
combinational                3.294    lanes 1.605, window 0.159
total                        38.344   internal 31.528, switching 6.809, leakage 0.007
============================ ======== ===========================================================

With the core idle, in the ring's load phase before the first event, rev B draws 25.75 mW, of
which the registers take 17.63 mW and the clock tree 7.27 mW. Over back-to-back worst-case
events it draws 53.28 mW. The memories' accesses on the run are given in the following table,
against the accesses that the function needs (sections 2 to 7), with reads and writes counted
per port. The counts come from the activity of each memory's enable and write pins, and agree
with a count in simulation of the same run.

============ ========== ======= ======= =============== ======================================
Memory       Enabled    Reads   Writes  Needed          Cause of the difference
============ ========== ======= ======= =============== ======================================
U0, U1       5,403      2,699   2,704   2,704 and 2,704 the walk ends with the last fibre
F0, F1       5,408      2,704   2,704   2,704 and 2,704 none
K0           10,943     10,855  88      363 and 88      a read for every pair
K1           10,938     10,850  88      310 and 88      a read for every pair
C0 to C3     8,088      6,736   1,352   3,111 and 1,352 each pass reads every fibre's word
O, port A    2,010      1,831   179     1,831 and 141   writes enabled during a core reset
O, port B    2,010      0       2,010   0 and 1,972     writes enabled during a core reset
============ ========== ======= ======= =============== ======================================

A coefficient memory needs one read for each change of bin of its lane (310 on the run), the
ring's writes (88) and, in lane 0, the ring's reads (53). The power check gives K0 2.341 mW with
the enable high in 10,943 of the run's cycles, about 39 pJ for each enabled cycle with the
cycles at enable low counted in.

20.3 Power budget
-----------------

The changes of rev C, each with the figure that asks for it, and the budget by group are given in
the following table, in mW. The planned savings are the estimates made before the measurement,
and the last column is rev C's first layout (run R14).

================================ ====== ============================ ======= ==========
Change                           Rev B  Figure that asks for it      Planned Rev C
================================ ====== ============================ ======= ==========
coefficient word held per lane   4.682  K0 and K1 enabled for every  -4.4    0.292
                                        pair, 30 times the need
clock gates on data registers    17.797 17.634 of the registers'     -2.0    11.590
                                        power with the core idle
sizing on setup slack, not made  3.294  +0.755 ns of setup in rev B  -1.0    3.107
clock tree in channels           7.354  38 tree nets across memories -0.5    8.009
other memories, unchanged        5.218  enables per access, except   0       4.842
                                        the candidate banks' reads
total                            38.344                              -7.9    27.840
================================ ====== ============================ ======= ==========

The coefficient estimate held (4.390 mW saved), with K0 and K1 each enabled in 510 cycles (369
reads for pairs, 88 writes and the 53 ring reads, which also enable K1) against 10,943 and
10,938. The clock gates saved three times the estimate (6.207 mW), because they stop registers
during events as well as while idle. No step of rev C sizes for power, so the sizing estimate was
not tried. The combinational figure fell by 0.187 mW, with inputs that the gates now hold still.
The tree in channels of section 19.8 costs 0.655 mW more than rev B's, not 0.5 mW less: it draws
1.0 mW less while idle, where its gated branches stop, and 2.2 mW more over events. The other
memories draw 0.376 mW less because the gated sort no longer toggles the candidate banks' data
pins between writes.

The candidate banks are read 6,736 times against the 3,111 reads that the function needs, about
0.8 mW at the coefficient memories' energy per access. The resolver reads every fibre
segment's word in each pass and decides from its held flag and pointer after the read whether
it proposes. Skipping the reads would need the fibre state ahead of the fetch, a change of the
resolver's schedule of section 7 that rev C does not make, because the goal is met without it.

20.4 Held coefficient word
--------------------------

The slope bin is the fibre key's bits 11:6 (section 5), so every candidate of a fibre segment
has the bin of that segment, and neighbouring segments mostly share it. Each lane keeps the bin
of its last coefficient read and a valid flag. A pair whose bin equals the held bin leaves the
memory's enable low, and the lane's read data register keeps the word. The register loads only
in the cycle after a read of its memory, through a clock gate, so it never depends on the
memory holding its output.

A ring grant to the coefficient memories (section 8.3) clears the flag in every lane, a read as
well as a write and whatever bin it addresses, because a read grant loads the read data register
with the ring's bin, and a write changes the memory's contents. A core reset clears it too. The
window's bubble for a grant stays, so no pair is in the address stage in a grant cycle. A held
word therefore always holds the memory's contents of the held bin.

20.5 Clock gates
----------------

Rev C adds the clock gates in the following table to rev A's 24. Each gate is the clock gate
wrapper of section 12, with its test enable on scan_en.

============================ ===== =========================================== =============================
Registers                    Gates Enable                                      Enable comes from
============================ ===== =========================================== =============================
lane data stages             2     a pair in the lane or entering it           window's pair register, lane
                                                                               valid pipeline
lane read data               2     a read of the lane's memory last cycle      register
resolver fibre state         16    a result for a fibre of the group, as       result registers, event state
                                   proposer or as displaced holder, a clear,
                                   a reset
registers' access fields     1     a request taken in the idle state           request detector, state
registers' read data         1     the access states that load it              state register
CUT, WINDOW, ROUNDS          1     a register write, a reset                   state and address registers
status counters              1     a write, a trailer sent, a window overflow, registers of the units
                                   a reset
sort's ordered results       1     a lane result                               lane result registers
sort's kept candidates       1     an ordered result                           register
sort's candidate word        1     the last cycle of a fibre segment           sideband register
window's list read captures  4     a read of that bank last cycle              register
============================ ===== =========================================== =============================

Each enable is a register or a few gates after registers, so it reaches the gate's latch well
before the clock edge, and sign-off times it as a clock gating check at the slow corner. On rev
C's routed layout with sign-off's slow-corner parasitics the worst setup slack at a gate's
enable is +1.617 ns, at the gate of fibre group 3 from the core reset's synchronizer, and all 55
enables are timed (``make revc-gate-slack``, run R15). A gate
opens in the cycle in which its registers' data arrive, so no unit has to wake up ahead of an
event's first word or a ring access: the writers, whose port skids take every word, and the
register and ring logic that answers every access keep their clocks, and every other gate opens
with the data that it clocks.

The fibre state's gate of a group opens for a result whose proposer or whose displaced holder
is in the group, because a win clears the holder's held flag and advances its pointer. Rev C's
resolver case adds events in which a holder of each of the 16 groups is displaced by a proposer
of another group, in round 1 through the bypass and in round 2 from the memory. The
sort's gated registers hold stale values while no result arrives, and every use of them is
masked by its valid flag on the free-running clock: a fibre segment with no candidates writes a
word whose count and fields are 0, whatever the kept registers hold.

A gate in front of registers with an asynchronous reset is also open during the reset, so that
the reset reaches them in a simulation that starts in reset. In hardware the reset acts on
these registers with the gate closed as well.

20.6 Pulses between units
-------------------------

One-cycle pulses between units are registered on the free-running clock, so that a unit whose
data registers are gated loses none. The candidate bank's credit (resolver to sort to window),
the sort's event valid, its bank and event fields, the window's credit count, every valid flag
and the lanes' valid pipelines are on clk. A credit returned while no lane result arrives, with
the east port stalled, is therefore passed to the window in the next cycle.

The resolver's table initialization after a core reset (256 entries in 128 cycles), its tag and
READY run on clk, as in rev B. The resolver's fibre state is gated by group, and a clear at the
end of an event opens every group.

20.7 Scan
---------

Every gate keeps its test enable on scan_en, so shift reaches every register. In capture, a
gate passes the capture edge only when its own enable, decoded from the shifted state, is high.
Capture patterns for a register behind a gate therefore load a state that opens the gate, and
patterns with the gate closed check that the register holds. The project's capture check does
both for four of rev C's gated registers (CUT, the access address, a lane result and a sorted
result) beside the sticky register, on rev C's routed netlist.

20.8 Resolver loop
------------------

Rev C's loop is rev B's RTL, with the tie-break of section 15.2 synthesized with the rest and no
spare cells in it. The loop must keep a reserve of setup slack for a later metal-only change. A
spare group holds one MUX2, and one spare level costs 0.28 ns for the cell and up to 0.27 ns for
its wires to a group and back along the grid at rev C's spare pitch of 66 um (section 19.4), 0.55
ns in all. Rev B's change took two groups in the loop, the select and its tie, so rev C keeps two
levels and 0.05 ns of margin, a reserve of 1.15 ns, which the project's loop check holds on the
routed layout with sign-off's slow-corner parasitics.

20.9 Layout
-----------

The macros, the supply grid and the pins are rev A's, and rev C takes the grade's methods where
they serve 140 MHz: the narrows and the junction held in global placement, spare groups on a 66
um grid held once legalized, shared tie cells, and the clock tree in channels of section 19.8.
Rev C adds the following (run R15):

- The junction is held at 18% instead of 15%, and the east end of B3 beside the match pins at
  20%, because hold repair puts buffers on the match outputs there and the pins' gcells in the
  die margin overflowed by a track in most layouts.
- Rev C has 55 clock gates, and a root of gates drives up to 15 of them, whose trees differ in
  depth. The gates below each root are balanced against each other, with offsets per branch and
  per gate measured on the maximum-RC SPEF of two layouts and averaged. The roots stand 15 um
  inside the spine, and tree cells are held once legalized, so that no trunk net spans K1.
- ring_clk's tree takes default wire widths and spacing. It runs up the corridor beside C0 to C2
  and K1, where the memories' edges leave 12 tracks a gcell, and at 20 MHz it needs no margin
  against coupling.
- Spare flops take the clock of the registers around them, and a register behind a clock gate
  lends the ungated net ahead of its gate, so no spare flop is gated. Once the trees are built a spare flop on a leaf of its own joins a nearby leaf that clocks registers of
  the design, or a copy of a full one. Where none is in reach, the leaf takes the nearest design
  register instead.
- Every stage checks the database that it wrote for nets named as instances and fails on one,
  because such names lost 1,001 tree pins when the grade's parasitics were read (run R11).

A1 to A3 and B1 route at 73.5 to 79.5%, above the aim of about 65%, for the reason of section
19.7. Holding A1's east end at 55 to 65% moved 5 to 33 tracks of overflow into the corridor.

20.10 Results
-------------

Rev C's final layout (run R15) is given in the following table against the specification's
targets, with rev B's released figures beside it.

=============================================== ================ ================ ================
Figure                                          Target           Rev B            Rev C
=============================================== ================ ================ ================
power on the workload run, typical corner       at most 32.6 mW  38.344 mW        28.110 mW
setup slack at the slow corner                  at least 0       +0.755 ns        +0.838 ns
hold slack at the fast and slow corners         at least 0       +0.102, +0.229   +0.073, +0.250
shift setup at the slow corner                  at least 0       +1.937 ns        +1.678 ns
resolver loop slack                             at least 1.15 ns 1.388 ns         1.507 ns
utilization                                     56% +- 4%        56.7%            59.0%
static drop                                     at most 3%       0.17%            0.24%
global-route overflow                           0                36 tracks        0 tracks
clk tree nets across a memory                   0                38               0
register arrival spread, maximum-RC SPEF        at most 0.20 ns  0.369 ns         0.162 ns
spares, share and reach                         2%, 50 um        6.29%, 48.4 um   6.65%, 46.2 um
spare flops on leaves with no design register   0                10               0
event interval, bench's workload run            at most 2,800    1,084 cycles     1,084 cycles
=============================================== ================ ================ ================

The power of rev C's final layout over the windows of section 20.2 is given in the following
table (run R15). The whole run rose by 0.27 mW from the first layout (27.840 mW, run R14), 0.17
mW of it in the spare flops (1.345 to 1.512 mW), which now sit on leaves that clock registers of
the design, and the rest in the lanes' logic and the repair and hold buffers.

============================== ========= =========
Window                         Rev B     Rev C
============================== ========= =========
whole workload run             38.344    28.110
core idle, ring load phase     25.753    16.009
back-to-back worst-case events 53.277    41.308
one event every 20 us          36.41     25.80
============================== ========= =========

21 Rev D
========

21.1 Scope
----------

Rev D, sma_revd, is the next stepping of rev C. It is rev C's routed database changed by one ECO
script that rewires spare cells only, as rev B was made from rev A (section 15.4). No instance is
added, removed, moved or resized, the memories are untouched, and a layer XOR against rev C is
empty below Metal1. Rev D keeps rev C's clocks, modes, port budgets, pins and every target of
section 20, the power goal of 32.6 mW and the loop reserve of 1.15 ns included. Its sign-off
configuration holds the layout to rev C's final DEF with rev B's frozen table: ports, pins, pin
order, outline, placement, base layers, clock tree, TopMetal1 and TopMetal2, and no cell added,
removed, moved or resized.

Rev D's sources are rev C's patched copy with a third patch (``revd/sma_revd.patch``) applied
exactly. Rev A's sources do not change. Every case is written again by rev D's model, with rev
C's stimulus lines first and rev D's phases after them (section 21.7).

21.2 Changes
------------

Rev D makes two changes, given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Change
     - Rev B and rev C
     - Rev D
   * - tie-break on equal chi-square
     - more fibre stations hit keeps or takes the segment, and on equal stations the lower
       fibre index
     - more fibre stations hit keeps or takes the segment, and on equal stations the holder
       keeps it
   * - trailer bits 18:11
     - 0
     - PROPOSERS, the number of fibre segments of the event with at least one candidate, 0 to
       128. A discarded or empty event's trailer carries 0.

A proposal of f with chi-square c and stations s therefore wins entry u with holder h,
chi-square c\ :sub:`h` and stations s\ :sub:`h` when the entry is empty, when c < c\ :sub:`h`, or
when c = c\ :sub:`h` and s > s\ :sub:`h`. The select drives the entry written and the held flags
and pointers of the proposer and of the displaced holder, and all of them follow it. In round 1
a holder always has a lower index than the proposer, so the new rule changes results only in
rounds 2 to 4. Proposal order is unchanged, so results stay deterministic.

No segment holds an entry at the start of an event, so PROPOSERS equals the number of proposals
of the first round, which is the count that the resolver keeps. A ROUNDS write during an event
changes only the last round and never PROPOSERS. Match words and the ring's registers are
unchanged.

21.3 Proposer count
-------------------

The resolver's control registers and the compare lie in A3 and the corridor beside it, about
730 um from the east output register in B3. A count beside the resolver would need its eight
bits carried that far to the output register, each by a chain of spare buffers, where a count
beside the output register needs one pulse and the clear to cross. An increment, the ripple of
17 levels and the crossing in one cycle would not fit the 5.8 ns of logic and wire of section
16.3, so the pulse is registered at both ends and the crossing and the ripple each have a cycle.
The registers are given in the following table.

===================== ============== ============================================================
Register              Place          Next value
===================== ============== ============================================================
proposer_pulse        corridor       a proposal in round 1 (proposal_valid and round_number = 0)
proposer_pulse_east   B3             proposer_pulse
proposers[7:0]        B3             0 when the event is released or on a core reset, else
                                     proposers + proposer_pulse_east
===================== ============== ============================================================

Here a cycle is named by the clock edge that starts it. A proposal stands in the word stage in
cycle t, where proposal_valid is high, and the edge that ends t loads the compare's read_valid
and proposer_pulse together. proposer_pulse_east is high in t + 2, and the count holds the
proposal from t + 3, the cycle in which the compare's result of the proposal is registered. The
resolver forms the trailer at the earliest in cycle t + 7, for one fibre segment and one round:
read_valid and compare_valid hold the pass open in t + 1 and t + 2, the output pass fetches from
t + 4, and the trailer state starts in t + 7. The count is thus complete four cycles before the
earliest trailer. A count up to four cycles later would not be seen at the ports, so setup
timing, not the bench, guards the pulse's crossing (section 21.8).

The count clears at the event's release after its trailer has left the east port, the same
release that clears the fibre state, and every core reset clears it. It does not clear at a pass
start, because a pass start also starts rounds 2 to 4. A discarded event and an event with no
segments go to their trailers with the count still 0 from the last release or reset. While the
east port stalls, the trailer holds its count in the output register, and the next event cannot
start before that trailer has left.

The same eight output bits carry chi-square bits 6:0 and stations bit 1 in a match word. Rev C
forms the output word as one select on the trailer state, and synthesis built each of these bits
as one gate of the match bit and the trailer state whose output feeds both registers of the
output buffer. Rev D adds a MUX2 behind each of these eight gates that gives the count's bit in
the trailer state and the gate's output otherwise.

21.4 ECO plan
-------------

Rev D's logic is mapped by hand onto spare cells. The script finds every net that it taps from
kept nets and named registers by structure and stops if any is not found exactly once. The taps
are given in the following table.

===================== ============================================================================
Tap                   Found as
===================== ============================================================================
index_lower           the kept net, with exactly two loads (a NAND2 and an OAI21, each with the
                      proposer's stations bit 0)
proposal_valid        the D input of the compare's read_valid register
round_number[1:0]     the registers' outputs
release               the common input of the NOR2 gates at the D inputs of the resolver's
                      bank_release[0] and [1] (u_resolver.bank_release, the credit to the
                      sort), an inverter, whose input is the release
trailer state         the two gates of the state decode and state[1], an AND2 (trailer) and a
                      NAND2 (not trailer), reached through buffers and inverters
trailer selects       for each of bits 11 to 18, the one gate nearest to both output-buffer
                      registers in their D cones that takes the trailer state and gives 0 in it
core reset            every net of the tree whose root drives the RESET_B of the resolver's state
===================== ============================================================================

The eight trailer selects are AND2 gates of the match bit and not-trailer, except bit 14, a NOR2
with one inverted input, of the trailer state and the match bit. Each drives exactly the two
output-buffer registers' logic, so eight taps were found and not sixteen. The cells are given in
the following table, in which q\ :sub:`i` is count bit i and c\ :sub:`i` its carry in
(c\ :sub:`0` is proposer_pulse_east).

==================== ============== ========================================= =======================================
Cell                 Spare          Inputs                                    Function
==================== ============== ========================================= =======================================
tie                  tie cell       index_lower's two loads                   index_lower held at 0
first_round          NOR2           round_number[0], round_number[1]          round 1
pulse_n              NAND2          first_round, proposal_valid               not a round-1 proposal
pulse_next           inverter       pulse_n                                   D of proposer_pulse
proposer_pulse       flop           pulse_next                                registered pulse
pulse_1 to pulse_3   buffer         proposer_pulse, then each other           carry along B3
proposer_pulse_east  flop           pulse_3                                   pulse beside the count
clear_1 to clear_4   buffer         release, then each other                  carry along B3
carry_n0             inverter       proposer_pulse_east                       not c0
toggle_n i           XOR2           q\ :sub:`i`, not c\ :sub:`i`              not (q\ :sub:`i` XOR c\ :sub:`i`)
count_next i         NOR2           clear_4, toggle_n i                       D of q\ :sub:`i`
carry_n i+1          NAND2          c\ :sub:`i`, q\ :sub:`i`                  not c\ :sub:`i+1`
carry i+1            inverter       carry_n i+1                               c\ :sub:`i+1`
count i              flop           count_next i                              q\ :sub:`i`
trailer k            MUX2           S = trailer state of select k,            bit k of the output word
                                    select k, q\ :sub:`k-11`
==================== ============== ========================================= =======================================

Bit 7 needs no carry out, and c\ :sub:`7` has no load besides bit 7's XOR2, which takes carry_n7,
so the count takes eight flops, eight XOR2, eight NOR2, seven NAND2 and seven inverters (carry_n0
and c\ :sub:`1` to c\ :sub:`6`), mostly one group a bit. Each MUX2 takes the trailer state
as it reaches its select gate, with the count on the data input that the trailer state
selects: A0 where the select gate takes not-trailer (seven bits) and A1 at bit 14, whose gate
takes the trailer state itself. The cells of the count, the
muxes and the pulse's and clear's buffers lie in B3, and first_round, pulse_n, pulse_next and
proposer_pulse in the corridor beside the resolver. In all, 58 spares are used (run R17): 10
flops, 8 XOR2, 9 NOR2, 8 NAND2, 8 inverters, 8 MUX2 and 7 buffers, with the tie cell of one
group.

No spare flop of rev C is behind a clock gate (section 20.9): 245 are on clk and 8 on ring_clk.
The ECO script takes only flops whose clock traces to the clk port through buffers and
inverters alone, so the ten it used are clocked in every cycle and hold by their own logic.
Sign-off's netlist proof compares their clocks with the synthesized netlist's as well. The
project's capture check loads the count and the pulses by shift and checks one capture edge in
15 cases (section 21.7).

A spare flop takes the reset net of the nearest register, and in B3 that is often a tie-high
tree of registers without a reset. The script moves each used flop's RESET_B onto the nearest
net of the core reset tree that has fewer than eight loads, which took nine flops. Scan inputs
and outputs are not touched, so the chains keep their order and length.

21.5 Resolver loop
------------------

The tie-break ties the lower-index term to 0 and adds no level to the loop. Rev D keeps rev C's
reserve of 1.15 ns for a later change, which the project's loop check holds on the routed
layout with sign-off's slow-corner parasitics: 1.502 ns, against rev C's 1.507 ns (run R17).

21.6 Spares left
----------------

The spares that remain free after rev D are given in the following table by type and region,
with the farthest row point from a free spare of each type (run R17, ``make
revd-spare-reach``). Of the 243 free flops, 235 are on clk leaves and 8 on ring_clk leaves. The
used groups lie side by side in B3, so the free spares there leave holes of up to 183 um, and
no reach is claimed for them. A later change must measure the distance from its taps to the
nearest free spare of each type. Over every group, used ones included, the spare check still
gives 46.2 um.

======== ==== ==== ==== ======== ==== ==== ==== ===== ========
Type     A1   A2   A3   corridor B1   B2   B3   total reach
======== ==== ==== ==== ======== ==== ==== ==== ===== ========
flop     20   20   30   52       90   13   18   243   183 um
NAND2    20   20   30   52       90   13   20   245   154 um
NOR2     20   20   30   52       90   13   19   244   160 um
AOI21    20   20   30   53       90   13   27   253   53 um
MUX2     20   20   30   53       90   13   19   245   132 um
XOR2     20   20   30   53       90   13   19   245   161 um
inverter 20   20   30   52       90   13   20   245   156 um
buffer   20   20   30   53       90   13   20   246   88 um
======== ==== ==== ==== ======== ==== ==== ==== ===== ========

21.7 Equivalence and test
-------------------------

Rev D's routed netlist is compared with its patched RTL in the three steps of section 18. The
count's ten flops keep their spare names (spare_NNN_flop) in the netlist. Sign-off's netlist
proof pairs them with the synthesized netlist's registers and proves all 4,033 and 60 of 60
outputs. Its RTL step is not a full proof, as in every revision: 138 of 15,007 compare points,
the lanes' extrapolation, rest on random runs of 20,000 cycles. The project's proof leaves
registers free, so it needs no pairing by name, and it is complete (run R17).

Scan shift through every chain passes on rev D's routed netlist with rev C's chain report. The
capture check loads the count, the pulses and the state around them by shift, pulses one
capture edge and compares the ten flops and their neighbours with the routed netlist's logic in
15 cases: the full ripple from 7f to 80, each carry from 00 to 3f, a hold, the release's clear,
a proposal in each of rounds 1 to 4, and the pulse's crossing. The core reset's clear is not
captured, because the capture bench holds rst_n released.

Rev D's cases add the phases given in the following table to rev C's runs. The resolver run
makes 35 proposals that rev C's rule decides the other way (equal chi-square and stations, the
proposer's index below the holder's): 8 through the last bypass register, 8 through the older
one and 19 from the memory, 16 of them in holder_ties.

============ ================================ ======================================================
Run          Phase                            Case
============ ================================ ======================================================
resolver     holder_ties                      ties of equal stations in round 2 from the memory and
                                              through both bypass registers, for each stations
                                              value, and in round 3 for all 16 pairs of stations
resolver     chain_revd_rounds0 to 3          an 8-segment chain found under rev D's rule, which
                                              ends differently under each ROUNDS value
resolver     early_trailer                    ROUNDS 0 and the east port ready: one segment with
                                              one candidate, 128 segments with only the last
                                              proposing, 128 proposers (127 to 128 on the last)
errors       proposers_discard                128 proposers, then a MISMATCH discard, 128, then an
                                              UP_COUNT discard
errors       proposers_none                   an event with a tie in round 2, events with
                                              upstream segments only, with no candidates, and
                                              empty
errors       proposers_round3                 ROUNDS 2: 128 proposers, 42 of them in round 3, a
                                              discard, 128
errors       proposers_stall                  the east port held 400 cycles with a trailer next,
                                              then a discard and an event
core_reset   proposers_cut, _after_reset      a core reset of 200 ns with 128 proposers in the
                                              output buffer, then a discard and events after it
============ ================================ ======================================================

The generator checks that each broken count is caught by the phases named for it: a count
cleared at each pass start and one cleared only from idle by each of the four proposers phases
of the errors run, and one that a core reset does not clear by proposers_after_reset. It also
checks that the holder_ties events give other words under rev C's rule. Rev C's stimulus lines
stand first in every case, unchanged but for the watchdog limits of the errors, core_reset and
resolver runs, and rev D's phases follow them. The workload case's stimulus is rev C's line for
line (run R17).

21.8 Results
------------

Rev D's final layout (run R17) is given in the following table against the specification's
targets, with rev C's released figures beside it.

=============================================== ================ ================ ================
Figure                                          Target           Rev C            Rev D
=============================================== ================ ================ ================
power on the workload run, typical corner       at most 32.6 mW  28.110 mW        28.113 mW
setup slack at the slow corner                  at least 0       +0.838 ns        +0.838 ns
hold slack at the fast and slow corners         at least 0       +0.073, +0.250   +0.073, +0.250
shift mode, worst check (recovery at rst_n)     at least 0       +1.678 ns        +1.633 ns
reset recovery, slow, and removal, fast (func)  at least 0       +1.823, +0.228   +1.777, +0.228
resolver loop slack                             at least 1.15 ns 1.507 ns         1.502 ns
setup through the spare flops, slow corner      at least 0       --               +1.895 ns
setup through the trailer muxes, slow corner    at least 0       --               +0.930 ns
hold through the spare cells, fast corner       at least 0       --               +0.310 ns
clock gate enables timed, worst setup slack     every one        55, +1.617 ns    55, +1.568 ns
cells added, removed, moved, resized            0                --               0, 0, 0, 0
layers below Metal1 against rev C               identical        --               identical
static drop                                     at most 3%       0.24%            0.24%
utilization                                     56% +- 4%        59.0%            59.0%
global-route overflow                           0                0 tracks         rev C's routes
register arrival spread, maximum-RC SPEF        at most 0.20 ns  0.162 ns         0.162 ns
spares, share and reach of the groups           2%, 50 um        6.65%, 46.2 um   6.65%, 46.2 um
spare flops on leaves with no design register   0                0                0
used spare flops on ungated clk leaves          every one        --               10 of 10
event interval, bench's workload run            at most 2,800    1,084 cycles     1,084 cycles
spare cells in use                              --               0                58, one tie
=============================================== ================ ================ ================

Rev D's worst setup endpoint is rev C's, u_window.fib_capture0[26] from the read data of
u_fib_list0, and its worst hold endpoint too, u_ring_reset.stage1 from scan_in[7] at the fast
corner. The slack through the spare cells comes from the project's report on sign-off's
parasitics (``make revd-slack``) and the enables' from the project's report on the same
parasitics (``make revd-gate-slack``). The recovery slack at rst_n fell by 45 ps in shift and 46
ps in func, and the worst enable's by 49 ps, at a gate that the core reset opens, because nine
spare flops joined the core reset tree. The spare share and the groups' reach count used groups
too (section 21.6).

22 One-lane derivative
======================

22.1 Scope
----------

The one-lane derivative, level sma_1lane, is rev D's function at the ports with one chi-square
lane (LANES = 1) on a smaller die. Its configuration, ``signoff/sma_1lane.toml``, keeps sma's
clocks, modes, port budgets and layers, and its locked limits allow at most 49,000 cells, 2,800
cycles an event on worst-case events, a die of 1,480,100 um2 and 32.6 mW on rev C's power run
(func, typical corner, the whole workload run).

The sources are rev A's with the patches of rev B, rev C and rev D and a fourth patch
(``onelane/sma_1lane.patch``) applied in turn. The fourth patch changes only the top's default
LANES from 2 to 1, so that the bench and sign-off's RTL check see one lane too, and synthesis
and the project's proof are given LANES = 1. The cases and the workload stimulus are rev D's.
No other RTL change was needed, since one lane exposed no fault in the bench, in coverage (99.5% of
lines, 98.5% of branches), in the mutants, in sign-off's RTL check or in the proof. The ring map
is unchanged. With one lane a coefficient write updates the one coefficient memory, and a read
returns it.

22.2 Size and outline
---------------------

Synthesis at one lane gives 16,296 cells, 295,954 um2 and 3,638 registers, against 20,841 cells
and 355,257 um2 for rev C at two lanes (run R19). The units are given in the following table.

======================== ============= ==========
Unit                     Cells         Area (um2)
======================== ============= ==========
lane g_lane[0]           4,222         54,390
resolver                 4,307         86,518
window                   3,810         84,645
sort                     635           14,689
registers                648           13,617
ring interface           524           9,895
fibre writer             731           13,483
upstream writer          702           12,841
memory wrappers          about 44 each
top                      287           2,420
total                    16,296        295,954
======================== ============= ==========

The routed layout holds 25,003 cells and 461,545 um2 (run R21), which corrects the earlier
estimate of about 24,500 placed cells and about 420,000 um2. A trial placement before the clock
tree held about 400,000 um2, and the tree, hold repair and the repairs on global routes add
about 13% from placement to routing.

The outline was derived from a routed cell area of about 460,000 um2. Rev C's ratio of routed
to synthesized area, 1.50, gives about 443,000 um2, and the layout measured 461,545 um2. At 56%
that area needs about 790,000 um2 of core less the memories, a core of about 1,420,000 um2 with
the ten memories. That is the ceiling, so the
die is the largest 3:2 rectangle under 1,480,100 um2 (90.0% of rev A's), with rev A's west,
south and east margins (run R19). Its routed utilization is 58.7%, inside 52% to 60%. The
outline is given in the following table.

=============================== ========================== ============
Item                            Size (um)                  Area (um2)
=============================== ========================== ============
die                             1,489.98 x 993.32          1,480,027
core                            1,459.68 x 971.46          1,418,021
core, in sites and rows         3,041 sites x 257 rows
core origin in the die          (15.36, 11.34)
margins west, east              15.36, 14.94
margins south, north            11.34, 10.52
memories (10)                                              632,112
core less memories                                         785,909
=============================== ========================== ============

The west column of list memories (256x48) is 596.48 um wide and the east column of 64x64
memories 784.48 um, which leaves 78.72 um for the corridor and the east strip.

22.3 Floorplan
--------------

The regions are listed from north to south in the following table, in um from the core's
south-west corner. K0 and O are flush with the east core edge, and C0 to C3 stand 40.32 um from
it, which leaves an east strip without rows (84 tracks on each vertical layer). F1 and U0, and C1
and C2, stand back to back 10 um apart.

========= ==================== ================ =========================================================
Region    x                    y                Contents
========= ==================== ================ =========================================================
F0, R0    0 to 596.48          852.68 to 971.46 u_fib_list0
A1        0 to 596.48          802.68 to 847.68 fibre lists' read registers
F1, MX    0 to 596.48          678.90 to 797.68 u_fib_list1
U0, R0    0 to 596.48          550.12 to 668.90 u_up_list0
A2        0 to 596.48          241.97 to 545.12 window, upstream writer, west pins
U1, MX    0 to 596.48          118.19 to 236.97 u_up_list1
A3        0 to 596.48          0 to 113.19      resolver's fibre state, all behind clock gates
corridor  596.48 to 675.20     0 to 971.46      north pins and fibre writer at the head, clock trunk
                                                on the spine, south pins and reset synchronizers below
K0, R0    675.20 to 1,459.68   907.10 to 971.46 g_lane[0].u_coef_ram
B1        675.20 to 1,459.68   609.41 to 902.10 lane, sort, registers, ring interface
C0, R0    634.88 to 1,419.36   540.05 to 604.41 u_cand_ram0
BK0       675.20 to 1,459.68   495.05 to 535.05 bank 0 ports and read registers
C1, MX    634.88 to 1,419.36   425.69 to 490.05 u_cand_ram1
C2, R0    634.88 to 1,419.36   351.33 to 415.69 u_cand_ram2
BK1       675.20 to 1,459.68   306.33 to 346.33 bank 1 ports and read registers
C3, MX    634.88 to 1,419.36   236.97 to 301.33 u_cand_ram3
B3        675.20 to 1,459.68   141.97 to 231.97 ownership loop, output register, east pins
O, MX     756.85 to 1,459.68   0 to 136.97      u_owner_ram
foot      675.20 to 756.85     0 to 136.97      rows west of O
strip     1,419.36 to 1,459.68 236.97 to 604.41 routing only
========= ==================== ================ =========================================================

The memory bands of the two columns are staggered. C1, C2 and C3 face A2, and U1 faces B3, so
wires that pass a memory use the other column's channel. Only U0's lower 54 um and C0's upper
part share a height (550.12 to 604.41), because B3 and the banks' channels below C0 cannot be
lower. F0 and K0 share the top and U1 and O the bottom, where no net crosses. Each channel was
sized from the cell areas of its units (section 22.2). B1 holds the lane, sort, registers and
ring interface, 92,591 um2 synthesized, and A2 the window and upstream writer, 97,486 um2.

The pins keep rev A's edges, order and spacing. Each edge's pins move as a group from rev A's
floorplan, as given in the following table. ``make l1-check-pins`` compares edge, order, name,
direction and layer with rev A's, and fails on two exchanged pins.

===== ==== ===================================== ================
Edge  Pins Move from rev A (um)                  Faces
===== ==== ===================================== ================
west  50   dy -94.50                             A2
north 50   dx +9.60, dy -53.76 (die height)      corridor's head
east  50   dx -80.64 (die width), dy +36.54      B3
south 40   dx -103.68                            corridor's foot
===== ==== ===================================== ================

The layout takes the following methods (run R21):

- Global placement is driven by wire length, not timing.
- A soft blockage along the corridor's spine (x 608 to 624) in global placement keeps room for
  the clock trunk, its roots and mouths, and A1 is held at 60%.
- The register pins that synthesis ties to one tie cell (2,587 loads) get local tie cells,
  because the placer's repair built a buffer tree on that net whose slew reached 3.3 ns in
  sign-off.
- Spare flops go only into groups within 100 um of a register on the free-running clock, and
  never copy a synchronizer's or a tied reset. The other 93 groups hold gates only. The spare
  pitch is 60 um.
- Repair keeps 5% margin on capacitance, because sign-off read the sort's write bus to the four
  candidate memories 1% over the limit.
- The ownership table's write port is timed with the loop reserve added to the setup
  uncertainty (1.365 ns), so that repair keeps the reserve.
- An ECO stage repairs the last violations on the extracted routes, with 57 cells added (56
  hold buffers and one capacitance buffer), none resized, and 109 nets routed again (section
  23.1).

22.4 Cross-sections
-------------------

The nets that must pass each memory band were counted from the synthesized netlist before the
outline was fixed, with the units where the plan first put them: the window's core in A1, the
sort in B1, the resolver in B3 and the read registers in the banks' channels (run R19). The
counts are given in the following table, also with the trunks of clk (1,225 pins), ring_clk
(135), the core reset (1,042), the ring reset and scan_en.

======================= ====== ============
Section                 Nets   With trunks
======================= ====== ============
C0-C3 band at C0        296    301
C0-C3 band at C1, C2    436    441
C0-C3 band at C3        343    348
F1-U0 band              153    158
registers to lane, K0   118    --
======================= ====== ============

At C1 and C2 the largest groups are bank 0's read registers to the resolver (130), the window's
core to its upstream side (108), the sort to the far bank (71) and the window's core to the
upstream writer (42). The F1-U0 band carries those 108 and 42 nets.

On the final placed layout (run R21) a net counts for a memory when it has a pin above and a pin
below it in its column or the corridor. The tracks are those of Metal2 and Metal4 at 0.48 um
beside the memory's narrowest height, and the adjusted ones remain after the router's reductions
of 65% on Metal2 and 15% on Metal4. C0 has 211 nets against 328 tracks (196 adjusted) where U0
is beside it, which is 64% of the tracks and 108% of the adjusted ones. C1, C2 and C3, with A2
beside them, have 217, 211 and 160 nets against 2,812 tracks (1,687 adjusted), 8% or less.
U0 has 71 nets against 196 adjusted tracks (36%) and U1 71 against 399 (18%), and 20 nets span
the whole C0-C3 band. The corridor and the strip at the C band are therefore within 60% of the
tracks, except over the 54 um where U0 and C0 share a height, which is where the global route's
overflow of 1,327 tracks remains (open, run R21). Detailed routing leaves no violation.

22.5 Event interval and latency
-------------------------------

On back-to-back worst-case events the interval is at most 2,311 cycles (16,505 ns), against
rev D's 1,287 and the limit of 2,800 (run R25). On the bench's workload run it is 2,078 cycles
(14,841 ns) on the one-lane RTL and, in sign-off's gate-level runs, on its netlists (run R21),
against an estimate of about 2,108, and rev D's is 1,084. One lane takes the 2,048 pairs
of a worst-case event (section 7.4) at one a cycle, so the window sets the interval, and the
resolver's rounds and output, at most 664 cycles, run while the window issues the next event's
pairs. An event's latency grows by the window's extra 1,024 cycles, which is an estimate from
section 7.4.

22.6 Results
------------

The derivative's final layout (run R21) is given in the following table against its targets,
with rev C's released figures beside it.

=============================================== ===================== ================ ========================
Figure                                          Target                Rev C            sma_1lane
=============================================== ===================== ================ ========================
die area                                        at most 1,480,100 um2 1,644,565 um2    1,480,027 um2
cells                                           at most 49,000        29,435           25,003
utilization                                     56% +- 4%             59.0%            58.7%
routed density by region                        about 65%             73.5 to 79.5%    A2 70.8%, open (R21)
setup slack at the slow corner                  at least 0            +0.838 ns        +0.443 ns
hold slack at the fast and slow corners         at least 0            +0.073, +0.250   +0.093, +0.304
shift setup at the slow corner                  at least 0            +1.678 ns        +1.353 ns
resolver loop slack                             at least 1.15 ns      1.507 ns         1.989 ns
clock gate enables timed, worst setup slack     every one             55, +1.617 ns    53, +1.728 ns
register arrival spread, maximum-RC SPEF        at most 0.20 ns       0.162 ns         0.305 ns, open (R21)
clk tree nets across a memory                   0                     0                0
static drop                                     at most 3%            0.24%            0.115%
spares, share and reach of the groups           2%, 50 um             6.65%, 46.2 um   7.9%, 48.6 um
spare flops on leaves with no design register   0                     0                0
power on the workload run, typical corner       at most 32.6 mW       28.110 mW        23.35 mW
power, core idle (ring load phase)              --                    16.009 mW        14.24 mW
power, back-to-back worst-case events           --                    41.308 mW        28.53 mW
power, one worst-case event every 20 us         --                    25.80 mW         24.84 mW
event interval, bench's workload run            at most 2,800         1,084 cycles     2,078 cycles
global-route overflow                           0                     0 tracks         1,327 tracks, open (R21)
=============================================== ===================== ================ ========================

The worst setup endpoint is u_resolver.g_candidate[2].captured_word[38], a read of u_cand_ram2,
and the worst hold endpoint u_resolver.u_fibres.held[27] from u_resolver.u_fibres.snapshot[90]
at the fast corner. The loop's worst path runs from u_resolver.tag[6] to the ownership table's
B_DIN[24], on sign-off's slow-corner parasitics. The registers of clk arrive from 1.270 to 1.575
ns at the slow corner, B1 alone from 1.270 to 1.542 ns, and the fibre state's groups in A3 last,
while the fast corner gives a spread of 0.115 ns. The static drop is 1.38 mV with feed points at
a pitch of 100 um. The spares are 261 groups of 2,256 cells (30,558 um2, 7.9% of the cell area
at the spares stage) with 167 flops, none on a leaf of its own. The power figures are
estimates in that they rest on activity from a simulation without cell delays.

The routed density is A1 50.3%, A2 70.8%, A3 55.0%, corridor 67.2%, B1 65.8%, BK0 75.4%, BK1
85.3%, B3 66.5% and foot 73.6% (rev C's figure is that of A1 to A3 and B1). BK0 and BK1 hold
the banks' read registers and write drivers along 784 um of pins in 40 um of rows, B3 the loop
and the output register beside O, and the corridor the trunk, pins and fibre writer. A2 holds
the window, which reads all four lists, and the upstream writer. Limits of 56% to 66% on A2 in
global placement pushed B1, B3 and the banks' channels to 75% to 99%, and full routes with A2
held at 60% or 64% stopped in global routing (run R20).

DRC, LVS and the antenna check are clean. Sign-off's netlist proof passes, and its RTL check
leaves 66 of 13,514 compare points to random cycles, so it is not a full proof. The project's
proof of the routed netlist against the one-lane RTL at LANES = 1 is complete. The floorplan
check finds 10 memories and no instance of g_lane[1], and every check of the project passes,
with A2 named as an open target in the density check.

23 Rev B of the one-lane derivative
===================================

23.1 Scope
----------

Rev B of the derivative, sma_1lane_revb, is the derivative's signed-off routed database changed
by one ECO script that rewires spare cells only, as rev B and rev D were made. No instance is
added, removed, moved or resized, the memories are untouched, and a layer XOR against the
derivative is empty below Metal1. The derivative's signed-off layout is the one that its
closure stage writes (``sma_closure``), which holds 57 cells more than the route stage's final
layout (56 hold buffers and one capacitance buffer, none resized). The script, the frozen table's
start and the XOR therefore all start from the closure layout's database, DEF and GDS, and the
flow's ECO stage takes its input layout as a setting (ECO_INPUT). Section 22 and run R21 gave
the closure stage as 15 cells added and 2 resized, which was the log of an earlier trial; the
layout signed off in runs R21 and R22 is the one described here.

Rev B keeps the derivative's clocks, modes, port budgets, pins and every target of section 22,
and is judged by the derivative's locked limits: the die ceiling, 2,800 cycles a worst-case
event and 32.6 mW on the workload run. Its configuration holds the layout to the closure DEF
with rev D's frozen table: ports, pins, pin order, outline, placement, base layers, clock tree,
TopMetal1 and TopMetal2, and no cell added, removed, moved or resized. Its sources are the
derivative's patched copy with a fifth patch (``eco/sma_1lane_revb.patch``) applied exactly, and
synthesis, sign-off's synthesized netlist and the project's proof are built with LANES = 1.

23.2 Change
-----------

One change is made: a flag for events whose resolution was stopped by the round limit. The
fields are given in the following table. Match words, the other trailer bits, the other
registers and the ring frames are unchanged, and the derivative and rev A to rev D read 0 in
both bits.

=================== =========================================================================
Field               Function
=================== =========================================================================
trailer bit 10      ROUND_LIMIT: the pass that ended the event's rounds made at least one
                    proposal. 0 for an event whose rounds ended on a pass without a proposal,
                    and for a discarded event or one with no fibre segments.
STATUS bit 6        ROUND_LIMIT, sticky, write 1 to clear. It is set when a trailer with the
                    flag leaves the east port, with the rule of bits 2 to 5, and a set in the
                    cycle of a clear leaves it set. A core reset clears it.
=================== =========================================================================

The flag has one definition: it is the proposal flag of the pass that ends the rounds. A pass
ends the rounds when it made no proposal or when its round number has reached ROUNDS, which is
read at the end of the pass. ROUNDS written during an event therefore acts on the flag only
through the pass at which the rounds end. The flag says how the rounds ended and not that a
further round would have changed a match, since a last pass whose proposals all took free
upstream segments also sets it.

23.3 Flag
---------

The resolver already holds both terms. In STATE_ROUND, the cycle in which the pass has drained
(pass_drained) and the last round is reached (last_round, no proposal in the pass or
round_number at or over ROUNDS) starts the table sweep (start_sweep) and ends the rounds. In
that cycle round_proposed still holds the flag of the pass that drained. At the edge that ends
it, round_number steps on, wrapping from 3 to 0, and round_proposed clears. The flag register is
therefore loaded from round_proposed in the cycle of start_sweep and from nothing later, and
neither round_number nor ROUNDS enters it. start_sweep also fires in STATE_IDLE for an event
with no fibre segments, which is also how a discarded event reaches its trailer, and there it
loads 0, because every exit from the rounds clears round_proposed and nothing sets it outside
them. The registers are given in the following table.

=================== ========== ===========================================================
Register            Place      Next value
=================== ========== ===========================================================
round_limit         B3         0 on a core reset or when the event is released, else
                               round_proposed where start_sweep is high, else held
round_limit_sticky  B1         0 on a core reset, else (trailer_sent and round_limit) or
                               (held and not a STATUS write with data bit 6)
=================== ========== ===========================================================

A cycle is named by the clock edge that starts it. The flag's timing is given in the following
table, for an event whose rounds end in cycle t\ :sub:`e` and whose trailer leaves the east port
in cycle t\ :sub:`s`, the cycle with match_valid, match_ready and bit 47.

======================== =====================================================================
Cycle                    Flag and STATUS bit 6
======================== =====================================================================
pass cycles before       round_limit holds the value loaded at the last release or reset (0)
t\ :sub:`e`              start_sweep, round_proposed holds the ending pass's flag
t\ :sub:`e` + 1 on       round_limit holds it through the output pass and the trailer state
trailer state            skid input bit 10 is round_limit; in match words it is stations bit 0
t\ :sub:`s`              the trailer leaves the east port with bit 10 as loaded
t\ :sub:`s` + 1          trailer_sent is high, the event is released; set of STATUS bit 6
t\ :sub:`s` + 2 on       round_limit is 0, STATUS bit 6 is set if the flag was 1
======================== =====================================================================

While the east port stalls, the trailer waits in the output buffer and the resolver stays in
STATE_SENDING, so the flag holds until the trailer has left. The next event leaves STATE_IDLE
only after the release, so back-to-back events each load their own flag. An event with no
fibre segments or a discarded event goes from STATE_IDLE to its trailer and carries 0. A core
reset clears both registers at once, whatever the state.

The flag's value for each ROUNDS setting is given in the following table, where pass p runs
with round_number p - 1. With every pass proposing, the flag is 1 when the rounds end on their
number, and an empty pass before that ends them with 0.

======= ===================================== ===================================================
ROUNDS  Rounds end after                      ROUND_LIMIT
======= ===================================== ===================================================
0       pass 1                                1 if pass 1 proposed (any event with a candidate)
1       pass 2, or pass 1 if it is empty      1 if passes 1 and 2 proposed
2       pass 3, or the first empty pass       1 if passes 1 to 3 proposed
3       pass 4, or the first empty pass       1 if passes 1 to 4 proposed
======= ===================================== ===================================================

A ROUNDS write during an event is read at the end of each pass that follows it. Raised from 0
to 3 during pass 1, before pass 1 drains, it lets the rounds run on, and if pass 2 has no
proposal they end there with 0, where the old setting gave 1. Lowered from 3 to 1 during pass 3,
it ends the rounds after pass 3 with pass 3's flag. The outcomes for each pass at which the
write can take effect are those that the model lists for the event.

STATUS bit 6 is set at the edge that ends t\ :sub:`s` + 1, the edge at which bits 2 to 5 are set
from the same trailer and EVENTS counts it. A STATUS read whose register cycle is t\ :sub:`s` + 1
returns the value from before that edge, with the bit clear. A STATUS write with data bit 6 in
cycle t\ :sub:`s` + 1 leaves the bit set.

23.4 Trailer select
-------------------

Trailer bit 10 is stations bit 0 in a match word. The resolver forms the skid buffer's input as
one select on the trailer state, whose trailer side was 0 in bit 10, and synthesis built the
bit as one NOR2 with an inverted input (NOR2B) of the trailer state and stations bit 0, whose
output feeds both registers of the skid buffer. Rev B adds a MUX2 behind it that gives the flag
in the trailer state and the gate's output otherwise.

23.5 ECO plan
-------------

The change is mapped by hand onto spare cells. The script finds every term by its function over
the registers that it comes from, evaluated through the cells of its cone, and stops if a term
is not found exactly once. The taps in the derivative's closure netlist are given in the
following table.

==================== =================================================================================
Tap                  Found as
==================== =================================================================================
start_sweep          the D input of u_resolver.table_sweep (an A21O), whose cone holds round_proposed
                     and the state
round_proposed       the register's output
release_event        the net common to the D cones of bank_release[0] and [1] whose function over
                     state[2:0] and trailer_sent is STATE_SENDING and trailer_sent (an inverter's
                     output, net4639)
trailer state        nets whose function over state[2:0] is state 3 or its complement
trailer select       in the D cones of out_data[10] and skid_data[10], the one two-input gate nearest
                     to each that takes the trailer state and gives 0 in it (a NOR2B, one gate for
                     both registers)
write_status         the net in LIST_OVERFLOW's D cone whose function over the register unit's state,
                     access_address and access_write is a STATUS write in STATE_REGISTER (an AND2)
STATUS select        the net in core_read_data[5]'s D cone whose function is STATE_REGISTER with
                     address 0, the select of LIST_OVERFLOW's read term (an AND3)
access_data[6]       the register's output
trailer_sent         the copy nearest to the sticky flop, through buffers and inverters
==================== =================================================================================

The cells are given in the following table, with the distance of each flop from the registers
that it serves (run R23).

================== =============== ================================================= ========================================
Cell               Spare           Inputs                                            Function
================== =============== ================================================= ========================================
load               spare_245 MUX2  S start_sweep, A0 round_limit, A1 round_proposed  load at the end of the rounds
load_n             spare_245 INV   load                                              inverted
next               spare_245 NOR2  release_event, load_n                             D of round_limit
round_limit        spare_245 flop  next                                              the flag, 25.7 um from the event control
trailer10          spare_251 MUX2  S trailer state, A0 the select, A1 round_limit    trailer bit 10 at both skid registers
flag_1 to flag_5   5 buffers       round_limit, then each other                      the crossing, 1,258 um of wire
clear_n            spare_159 NAND2 write_status, access_data[6]                      not a clear of bit 6
hold_n             spare_160 NAND2 round_limit_sticky, clear_n                       not held
set_n              spare_145 NAND2 trailer_sent, flag_5                              not set
sticky_next        spare_174 NAND2 hold_n, set_n                                     D of round_limit_sticky
round_limit_sticky spare_159 flop  sticky_next                                       STATUS bit 6, 17.4 um from LIST_OVERFLOW
read6_n            spare_160 AOI21 STATUS select, round_limit_sticky, old D          not the read bit
read6              spare_160 INV   read6_n                                           D of core_read_data[6]
================== =============== ================================================= ========================================

In all, 17 spares are used: 2 flops, 5 buffers, 4 NAND2, 1 NOR2, 2 inverters, 2 MUX2 and one
AOI21. Both flops are on ungated clk leaves: the script takes only flops whose clock traces to
the clk port through buffers and inverters alone, and the nearest such flops lay 25.7 um and
17.4 um from the registers that they serve. A spare flop copies the clock and reset of the
nearest register, so beside the ring interface it can be on ring_clk with the ring reset. The
script moves a used flop's RESET_B onto the core reset tree where it is not there already. Both
flops chosen were on the core reset tree already, so no reset moved, and the script reports it.
Scan inputs and outputs are not touched, so the chains keep their order and length.

23.6 Crossing
-------------

The resolver's event control lies in B3, and the register unit with the ring interface at the
height of B1, where the landed floorplan put them (section 22.3), with the candidate banks' band
between them. The memories C0 to C3 block Metal1 to Metal4, so the one net that crosses climbs
the corridor beside them. It carries the flag, a register's output, and trailer_sent, which
already reaches the register unit, meets it there. Five spare buffers stand at most 250 um
apart: one in B3, three in the corridor and one in B1. The chain crosses the band where U0 and
C0 share a height (550.12 to 604.41 um), where the derivative's global route overflowed, in the
corridor on Metal2 to Metal5, beside 98 other nets that cross the band there against 79 tracks
of a vertical layer (run R23, ``make l1b-crossing-route``). The path from the flag to the
sticky flop has a setup slack of 2.890 ns at the slow corner and a hold slack of 0.954 ns at the
fast corner, on sign-off's parasitics.

23.7 Resolver loop
------------------

The change stays outside the one-cycle loop: it loads the flag from registers and start_sweep,
taps the output select behind the loop, and adds loads to none of the loop's nets. The loop
check gives 1.989 ns before and after the change on sign-off's slow-corner parasitics, against
the reserve of 1.15 ns, so the derivative's reserve is kept.

23.8 Spares left
----------------

The spares that remain free after the change are given in the following table by type and
region (run R23). Of the 166 free flops, 165 are on clk leaves and one on ring_clk, and 93 of the
261 groups carry no flop (section 22). No reach is claimed for the free spares, and a later
change must measure the distance from its taps to the nearest free spare of each type.

======== ==== ==== ==== ======== ==== ==== ==== ==== ==== =====
Type     A1   A2   A3   corridor B1   BK0  BK1  B3   foot total
======== ==== ==== ==== ======== ==== ==== ==== ==== ==== =====
flop     1    44   0    30       42   11   10   27   1    166
NAND2    10   55   22   43       66   14   14   28   5    257
NOR2     10   55   22   43       70   14   14   27   5    260
AOI21    10   55   22   43       69   14   14   28   5    260
MUX2     10   55   22   43       70   14   14   26   5    259
XOR2     10   55   22   43       70   14   14   28   5    261
inverter 10   55   22   43       69   14   14   27   5    259
buffer   10   55   22   40       69   14   14   27   5    256
======== ==== ==== ==== ======== ==== ==== ==== ==== ==== =====

23.9 Equivalence and test
-------------------------

Rev B's routed netlist is compared with its patched RTL in the three steps of section 18, all at
LANES = 1. The change's two flops keep their spare names (spare_245_flop, spare_159_flop) in the
netlist. Sign-off's netlist proof pairs them with the synthesized netlist's round_limit and
round_limit_sticky and proves all 3,630 registers and 60 of 60 outputs. Its RTL step is not a
full proof, as in the derivative: 66 of 3,630 registers' next states, the lane's extrapolation,
rest on random runs. The project's proof of the routed netlist against the patched RTL leaves
registers free, so it needs no pairing by name, and it is complete. The floorplan check finds
ten memories and no second lane in rev B's layout.

The capture check loads the two flops and the state around them by shift, pulses one capture
edge and compares them with the routed netlist's logic in 11 cases: the flag loaded with 1 and
with 0 as the rounds end (STATE_ROUND, pass drained, round_number 3), held at 1 and at 0, and
cleared at release; the sticky bit set, not set without the flag, kept, cleared by a STATUS
write with data bit 6, kept by a STATUS write without it, and set over a clear in one cycle.
The core reset's clear is not captured, because the capture bench holds rst_n released, and is
covered by the core_reset run.

Rev B's cases add the phases given in the following table to the derivative's runs, whose
trailers now carry the flag. The model writes them, and its generator checks that each broken
copy of the following table gives other words or reads in at least one of them.

============ ================================= =====================================================
Run          Phase                             Case
============ ================================= =====================================================
resolver     limit_rounds0 to 3                for each ROUNDS value, a long chain (1), a chain that
                                               proposes in its last pass (1), events that end on an
                                               empty pass (0), an empty and a discarded event (0)
resolver     limit_exit, limit_release         one segment of one candidate with ROUNDS 0 (1), a
                                               flagged event followed by empty, discarded and
                                               no-candidate events (0)
resolver     limit_back_to_back, _slow         flags 1 and 0 alternating, east port at 100% and 35%
resolver     limit_stall                       a flagged trailer held 400 cycles at the east port,
                                               with a flag-0 and a discarded event behind it
races        limit_clear_race, _companion      a STATUS write of bit 6 in the cycle of its set, and
                                               one edge after it (race 7)
races        limit_status_race                 a STATUS read at the edge where bit 6 sets, and an
                                               EVENTS read one edge earlier (race 8)
races        limit_raise                       four events of 128 segments whose passes propose
                                               128, 1 and 0, with ROUNDS raised from 0 to 3 during
                                               pass 1 of the first
races        limit_lower                       16 short events with ROUNDS lowered from 3 to 1
core_reset   limit_reset_set, _cut, _after     bit 6 set, a core reset while a flagged trailer
                                               stalls, then STATUS and further events
============ ================================= =====================================================

The broken copies, each made from rev B's sources by one edit and run by ``make
l1b-bench-broken``, are given in the following table with the run that fails and its first
error. Rev B's own copy passes the resolver, races and core_reset runs.

============ ======================================================== ================================================
Copy         Edit                                                     First error
============ ======================================================== ================================================
late         the flag loaded where table_sweep is high, one cycle     resolver, chain_rounds0: a trailer that differs
             after the rounds end                                     in bit 10 alone
midpass      the flag set by a proposal while round_number is at or   races, limit_raise: the event's words match
             over ROUNDS, in the middle of a pass                     none of its outcomes
noselect     the flag ORed into bit 10 of every word offered          resolver, chain_rounds0: a match word with
                                                                      bit 10 set
clearfirst   a STATUS clear that wins over a set in the same cycle    races: race 7 finds the access an edge early
ringclk      the sticky flop clocked by ring_clk                      resolver, counters: STATUS reads 03 for 43
ringreset    the sticky flop reset by the ring reset                  core_reset, limit_reset_after: STATUS reads 41
                                                                      for 01
============ ======================================================== ================================================

The midpass copy differs from rev B only when a ROUNDS write lands in a pass after its
proposals, which the ring's timing decides. In limit_raise the write reaches the resolver about
62 cycles after the first proposal of a 130-cycle pass, so ring gaps of 213 to 230 ring cycles
catch the copy and 212 or 231 do not. The catch rests on the bench's timing as it stands, and a
change of the port timing can move it out of the window.

23.10 Results
-------------

Rev B's layout (run R23) is given in the following table against the derivative's targets, with
the derivative's figures on the same sign-off beside it.

=============================================== ===================== ========================= =========================
Figure                                          Target                sma_1lane                 sma_1lane_revb
=============================================== ===================== ========================= =========================
setup slack at the slow corner                  at least 0            +0.443 ns                 +0.443 ns
hold slack at the fast and slow corners         at least 0            +0.093, +0.304            +0.093, +0.304
shift mode, worst check (recovery at rst_n)     at least 0            +1.353 ns                 +1.345 ns
resolver loop slack                             at least 1.15 ns      1.989 ns                  1.989 ns
clock gate enables timed, worst setup slack     every one             53, +1.728 ns             53, +1.728 ns
crossing of the flag, setup slow, hold fast     at least 0            --                        +2.890, +0.954 ns
setup through the trailer select, slow corner   at least 0            --                        +1.603 ns
setup through the read select, slow corner      at least 0            --                        +3.806 ns
hold through the spare cells, fast corner       at least 0            --                        +0.166 ns
cells added, removed, moved, resized            0                     --                        0, 0, 0, 0
layers below Metal1 against the closure layout  identical             --                        identical (87 layers)
power on the workload run, typical corner       at most 32.6 mW       23.352 mW                 23.351 mW
event interval, bench's workload run            at most 2,800         2,078 cycles              2,078 cycles
static drop                                     at most 3%            0.115%                    0.115%
coverage of lines and branches                  at least 90%          99.5%, 98.5%              99.5%, 98.5%
mutants caught                                  85% and 70%           30 of 30, 20 of 20        30 of 30, 20 of 20
spare cells in use                              --                    0                         17
=============================================== ===================== ========================= =========================

The worst setup endpoint stays u_resolver.g_candidate[2].captured_word[38], a read of
u_cand_ram2, and the worst hold endpoint u_resolver.u_fibres.held[27] from
u_resolver.u_fibres.snapshot[90] at the fast corner. The worst shift check is the recovery of
u_resolver.trailer_flags[2] from rst_n, 8 ps lower than the derivative's, since 38 nets were
routed again beside the reset tree and no reset net gained a load. The slack through the spare
cells comes from the project's report on sign-off's parasitics (``make l1b-slack``). The ECO
stage routed 38 nets again with 0 violations and 0 antenna violations. Sign-off's crossing check
passes with the flag's flop on clk and the core reset, and the core_reset run shows that a core
reset alone clears STATUS bit 6.

24 Coefficient memory controls at a core reset
==============================================

24.1 Scope
----------

Every design, from rev A to rev B of the derivative, carries one change to its reset: the
registers that drive a coefficient memory's enable, write or address are cleared by the core
reset at a clk edge and not asynchronously. Memories are never reset, rst_n may be asserted at
any time (integration notes, section 2), and a coefficient word that the core holds must survive
a core reset (interface specification, section 5.2). The memory samples its controls at the
rising clk edge. In the kit's typical view the enable and write pins need about 0.2 ns of setup
and 0.25 ns of hold, and the address pins up to 0.64 ns of hold (section 11.4 gives the slow
corner), and a control pin that moves inside that window leaves the operation at that edge
undefined: a write of the granted word to another bin, to a mix of the two addresses, or in part.
A register cleared asynchronously moves its output whenever the reset tree falls, so a reset
that falls near the edge ending a coefficient write's grant cycle, or near any edge of a pair's
read, could change a word that the lanes use until the table is written again.

The change is cut into each design's signed-off routed database by one ECO script that rewires
spare cells (``eco/coef_reset.tcl``), as rev B and rev D were made, and each design's sources
take a patch (``eco/coef_reset.patch`` for rev A, rev B and the grade, and
``eco/coef_reset_revc.patch`` for rev C, rev D, the derivative and its rev B). No cell is
added, removed, moved or resized, and each design keeps its targets, limits, pins and clock
tree. Each sign-off configuration holds the layout to the one it starts from with a frozen
table: rev A, the grade and rev C to their final layouts, rev B to rev A's, rev D to rev C's,
and the derivative and its rev B to the derivative's closure layout.

24.2 Registers
--------------

The registers in the cone of each coefficient memory's enable, write, read and address pins are
given in the following table. Data and mask pins are left out, since a write cut short can only
spoil the word being written.

=========================== ================== ============================================
Register                    Unit               Reset
=========================== ================== ============================================
coef_grant                  window             cleared at the first clk edge of a reset
lane_valid[l]               window             cleared at the first clk edge of a reset
coef_write                  registers          cleared at the first clk edge of a reset
held_valid (rev C on)       each lane          cleared at the first clk edge of a reset
access_address (coef_bin)   registers          none
lane_bin                    window             none, on the gated fibre clock
held_bin (rev C on)         each lane          none
=========================== ================== ============================================

Each cleared register takes the synchronized core reset at its D input (D is its next value
and core_rst_n), and its reset pin is tied high. The registers without a reset change only at
clk edges already, and lane_bin's clock gate opens only while clk is low. A clear therefore
reaches the memories at the first clk edge after the reset tree falls, after the memory has
sampled that edge, and a write whose grant cycle the reset falls in completes at the edge that
ends the cycle. The acknowledge is cleared asynchronously as before, so that frame reports error
although its word was written (interface specification, section 5.2). The reset tree falls at any moment of the cycle, so the D input of a cleared
register can change inside its own setup window. Such a register may then resolve late, which
only moves its output later after the edge: the memory's hold is met by the register's delay as
on every edge, and its setup at the next edge has the rest of the cycle. The path from the core
reset synchronizer through the reset tree to the D inputs is timed as every clk path. In scan
mode core_rst_n follows rst_n, which the tester holds high while it shifts and captures.

24.3 ECO plan
-------------

The script traces each coefficient memory's control pins back through combinational cells to
the registers, and stops unless every register of the cone with a live reset pin hangs on the one
core reset net. For each such register it then

1. takes the free NAND2 and inverter of the nearest spare group that has both,
2. gives the NAND2 the register's D net and its reset leaf, and the inverter the NAND2's
   output, and moves the register's D input onto the inverter's output, and
3. moves the register's reset pin onto the tie-high net of the nearest register without a
   reset.

The registers, spares and routes of each design are given in the following table (run R26).
The distance is from the register to the spare NAND2.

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

Rev B's grant takes group 133, since rev B's own change uses group 134's NAND2. The derivative's
rev B uses the same groups as the derivative, whose NAND2 and inverters its round-limit change
left free.

24.4 Tests
----------

The project's bench of the change (``tests/coef_reset``, ``make coef-tests``) drives the ports
of each design's changed RTL and lets rst_n fall 1, 2, 3.5, 5 and 6 ns after a clk edge in three
cases: in the grant cycle of a coefficient write to bin 42, while a pair is read, and, from rev C
on, while a lane's pair reuses its held word with the memory disabled. It fails a run in which
any lane's enable, write or address changes between clk edges from the fall onwards, or in
which the case did not hold at the fall. Rev A's released RTL, the derivative's sources before
the change and rev C's changed sources with the held flag cleared asynchronously again must fail
it, the last in the held-word case (``make coef-tests-bad``). The cone check (``make coef-cone``,
``signoff/coef_cone.py``) traces every coefficient memory's control pins in each routed netlist
and fails on a register whose reset or set pin is not tied. It fails on the derivative's and its
rev B's layouts before the change (``make coef-cone-bad``). Sign-off's equivalence proves each
changed netlist against the synthesis of the changed sources, and the project's proof proves it
against the changed RTL.

24.5 Results
------------

Every design with the change gave SIGNOFF PASS against its own limits in run R26, with 0 cells
added, removed, moved or resized against the layout it starts from, and passed every own check.
Its figures are given in the following table.

=============== =========== ==================== ========== ========== ============
Design          Setup, slow Hold, fast and slow  Shift      Power      Loop reserve
=============== =========== ==================== ========== ========== ============
rev A           +0.755 ns   +0.102, +0.229 ns    +1.937 ns  38.34 mW   1.388 ns
rev B           +0.755 ns   +0.102, +0.229 ns    +1.937 ns  38.34 mW   1.388 ns
160 MHz grade   +0.038 ns   +0.049, +0.141 ns    +1.190 ns  45.42 mW   1.128 ns
rev C           +0.838 ns   +0.074, +0.250 ns    +1.678 ns  28.11 mW   1.507 ns
rev D           +0.838 ns   +0.073, +0.250 ns    +1.633 ns  28.11 mW   1.502 ns
one lane        +0.448 ns   +0.093, +0.304 ns    +1.353 ns  23.35 mW   1.989 ns
one lane rev B  +0.448 ns   +0.093, +0.304 ns    +1.343 ns  23.35 mW   1.989 ns
=============== =========== ==================== ========== ========== ============

The worst endpoints of func mode are those of the layouts before the change. In shift mode the
worst setup endpoint of every design is now coef_write's D input, from ring_coefficient through
the spare NAND2 and inverter, with 4.263 ns of slack in the grade and 5.445 to 5.527 ns in the
others, far above the recovery checks that set the shift figure.
