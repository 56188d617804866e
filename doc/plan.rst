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
so an overflowing bank always has UP_COUNT or UP_OVERFLOW set.

2.3 Fibre writer
----------------

The fibre writer accepts one beat a cycle. The first beat of fibre segment i is written at
address 2i and the second at address 2i + 1, as received, for i up to 127. A segment counts as
received when its second beat arrives. The flags FIB_ORDER, FIB_OVERFLOW (more than 128
segments), FIB_FORMAT (section 2.2 of the interface specification) and FIB_COUNT are set as for
the upstream writer. The received count saturates at 129 for the comparison.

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
for it. The window starts an event only when a candidate bank is free, and never stalls the
lanes within an event, apart from the bubbles of section 8.3.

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
units of the position per slope unit. q needs 35 bits with its sign.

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

Fields of absent candidates are 0. A candidate bank is two 64x64 macros: fibre segment f is at
macro f[0] of the bank, address f[6:1].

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
issues them in about 2,048 / LANES cycles, and the resolver and output take at most
4 x (128 + 5) + 129 = 661 cycles. The figure of merit is the mean interval between trailers over
back-to-back worst-case events in steady state, which must be at most 2,800 cycles (20 us at
140 MHz).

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

8.3 Coefficient access
----------------------

A ring access to coefficients asks the window for a bubble. The window leaves the lanes' address
stage empty for one cycle, and in that cycle the ring access uses every lane's coefficient
memory: a write updates all copies through the bit mask with the read enable low, and a read
uses lane 0's copy. The lanes' read-data registers and later stages advance as usual, so no
pair in flight sees another bin's data. Lane 0's read-data register captures the read two edges
after the bubble cycle, and the registers copy it on the next edge into their own read-data
register.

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
is cleared once the synchronized copy has aborted the access and the core reset has ended, so it
stays set for at least two ring_clk cycles after the core leaves reset.

A ring reset clears the ring interface. While it lasts, ring_out_frame is low and frames are
dropped, and after it forwarding restarts with the first cycle in which ring_in_frame is low. A
ring reset during an access may or may not complete that access, and changes no other register.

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
chi-square and the upstream index. The window passes the fibre index, the stations, a
last-of-fibre-segment flag and the end-of-event record (event number, fibre count, trailer flags)
to the sort through a delay line of the same latency, so they arrive with the results they
belong to.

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
resolver whose input is 0 in rev A.
