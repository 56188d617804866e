.. ----------------------------------------------------------------
.. interface.rst: ports, words, ring frames and registers
.. ----------------------------------------------------------------

==========================================
Ushuaia-SMA interface
==========================================

1 Ports
=======

The block has four data interfaces, two clocks with their resets, and scan. Every port is
registered at the boundary. The ports are listed in the following table.

================== ===== ========= ========== ==================================================
Port               Width Direction Clock      Function
================== ===== ========= ========== ==================================================
clk                1     in        n/a        core clock, 140 MHz
rst_n              1     in        async      core reset, active low, asynchronous assert
ring_clk           1     in        n/a        ring clock, 20 MHz, asynchronous to clk
ring_rst_n         1     in        async      ring reset, active low, asynchronous assert
up_valid           1     in        clk        upstream word valid (west)
up_ready           1     out       clk        upstream word accepted
up_data            48    in        clk        upstream word
fib_valid          1     in        clk        fibre beat valid (north)
fib_ready          1     out       clk        fibre beat accepted
fib_data           48    in        clk        fibre beat
match_valid        1     out       clk        match or trailer word valid (east)
match_ready        1     in        clk        match or trailer word accepted
match_data         48    out       clk        match or trailer word
ring_in_data       8     in        ring_clk   ring byte in (south)
ring_in_frame      1     in        ring_clk   ring frame strobe in
ring_out_data      8     out       ring_clk   ring byte out
ring_out_frame     1     out       ring_clk   ring frame strobe out
scan_en            1     in        static     scan shift enable
scan_mode          1     in        static     scan mode, bypasses the reset synchronizers
scan_in            8     in        see below  scan chain inputs, chains 0 to 7
scan_out           8     out       see below  scan chain outputs, chains 0 to 7
================== ===== ========= ========== ==================================================

A transfer on a valid/ready port takes place in a cycle in which valid and ready are both high
at the rising edge of clk. The sender must hold valid and data until the transfer. Ready may
fall and rise in any cycle. While the core is in reset, up_ready, fib_ready and match_valid are
low. scan_en and scan_mode are held low in functional operation. In scan shift, chains 0 to 6
shift on clk and chain 7 on ring_clk, so scan_in and scan_out bits 0 to 6 are timed against clk
and bit 7 against ring_clk.

2 Data words
============

2.1 Upstream words
------------------

Each event arrives on the west port as its upstream segments, sorted by slope key, followed by
one end-of-event word. Bits 47:46 give the word type. The fields are listed in the following
table.

============ ======= ========================================================
Word         Bits    Field
============ ======= ========================================================
segment      47:46   type, 2'b00
segment      45:34   key, slope key, unsigned
segment      33:22   x, position, two's complement
segment      21:10   y, position, two's complement
segment      9:0     ignored, stored as received
end of event 47:46   type, 2'b10
end of event 45:38   event number
end of event 37:29   segment count of the event, 0 to 256
end of event 28:0    ignored
============ ======= ========================================================

A word of type 2'b01 or 2'b11 is a format error. It is dropped and the bank is marked bad.

2.2 Fibre beats
---------------

A fibre segment arrives on the north port as two beats, first and second, followed at the end
of the event by a one-beat end-of-event word. The fields are listed in the following table.

============ ======= ========================================================
Beat         Bits    Field
============ ======= ========================================================
first        47:46   type, 2'b00
first        45:34   key, slope key, unsigned
first        33:22   x, position, two's complement
first        21:10   y, position, two's complement
first        9:8     stations, number of fibre stations hit, coded 0 to 3
first        7:0     ignored, stored as received
second       47:46   type, 2'b01
second       45:34   tx, slope, two's complement
second       33:22   ty, slope, two's complement
second       21:0    ignored, stored as received
end of event 47:46   type, 2'b10
end of event 45:38   event number
end of event 37:30   segment count of the event, 0 to 128
end of event 29:0    ignored
============ ======= ========================================================

A second beat that does not follow a first beat, a first beat or end-of-event word that follows
a first beat, and a beat of type 2'b11 are format errors. The incomplete segment is dropped, the
bank is marked bad, and a first beat or end-of-event word that caused the error is then taken as
usual.

2.3 Match and trailer words
---------------------------

The east port sends, for each event, one match word for every fibre segment that holds an
upstream segment, in increasing fibre index, followed by one trailer. The fields are listed in
the following table.

======== ======= ================================================================
Word     Bits    Field
======== ======= ================================================================
match    47      0
match    46:39   event number
match    38:32   fibre index, position of the fibre segment in its event, 0 to 127
match    31:24   upstream index, position of the upstream segment in its event
match    23:12   chi-square of the pair
match    11:10   stations of the fibre segment
match    9:0     0
trailer  47      1
trailer  46:39   event number
trailer  38:31   number of match words of the event, 0 to 128
trailer  30      DISCARD, the event was discarded and has no matches
trailer  29      MISMATCH, discarded because the other port's next event number differed
trailer  28      UP_ORDER, an upstream key was lower than the one before it
trailer  27      UP_COUNT, the upstream segment count differs from the end-of-event word
trailer  26      UP_OVERFLOW, more than 256 upstream segments
trailer  25      UP_FORMAT, an upstream format error
trailer  24      FIB_ORDER, a fibre key was lower than the one before it
trailer  23      FIB_COUNT, the fibre segment count differs from the end-of-event word
trailer  22      FIB_OVERFLOW, more than 128 fibre segments
trailer  21      FIB_FORMAT, a fibre format error
trailer  20      WINDOW_OVERFLOW, a fibre segment of this event had more than 16 candidates
trailer  19      OVERFLOW_STICKY, reserved, reads 0 in rev A
trailer  18:11   PROPOSERS in rev D and sma_1lane, 0 in rev A to rev C (section 6)
trailer  10      ROUND_LIMIT in sma_1lane_revb, 0 in rev A to rev D and sma_1lane (section 6)
trailer  9:0     0
======== ======= ================================================================

Bits 28 to 21 of a trailer report the banks that took part in it. A trailer of an event
discarded for MISMATCH carries only its own port's flags.

3 Ring
======

3.1 Frames
----------

The ring passes fixed frames of 21 bytes through every trigger ASIC of a sector. A frame is a
run of 21 consecutive ring_clk cycles with ring_in_frame high, and frames are separated by at
least one cycle with ring_in_frame low. The block forwards every byte and the frame strobe with
a latency of exactly one ring_clk cycle, and changes only the bytes that the following table
marks. The frame's bytes are listed in the following table.

===== ========== ================================================================================
Byte  Name       Content and handling
===== ========== ================================================================================
0     HOP        the frame is for this block when HOP is 0; forwarded as HOP - 1 (modulo 256)
1     CMD        bit 7 write, bit 6 coefficient, bits 5:0 register address or slope bin
2-7   WDATA      write data, bits 47:0, most significant byte first
8-13  TURN       turnaround, forwarded unchanged
14-19 RDATA      for this block: read data bits 47:0, most significant byte first (read), or 0 (write or error); otherwise unchanged
20    STATUS     for this block: 8'h01 done, 8'h03 error; otherwise unchanged
===== ========== ================================================================================

A frame for this block requests its access to the core at the ring_clk edge that takes byte 7.
A frame whose strobe falls before byte 20 is handled as a full frame up to its last byte. If its
access was already requested, the access may complete in the core, and nothing reports it.
Bytes after byte 20 of a longer frame are forwarded unchanged. ring_out_data has no meaning while
ring_out_frame is low.

3.2 Turnaround
--------------

The request crosses into clk through a two-flop synchronizer, and the acknowledge returns
through a two-flop synchronizer on ring_clk, so the worst case from the request edge to the
acknowledge at the ring logic is derived as follows.

==================================================== ============
Step                                                 Worst case
==================================================== ============
clk phase and two synchronizer flops (3 x 7.142 ns)  21.4 ns
core access, coefficient read with bubble (6 cycles) 42.9 ns
ring_clk phase and two synchronizer flops (3 x 50)   150.0 ns
total                                                214.3 ns
==================================================== ============

Byte 14 leaves seven ring_clk cycles (350 ns) after byte 7 arrives, so the read data is loaded
with 135 ns to spare. The return to idle takes at most another 214.3 ns, which ends before byte
7 of the next frame. An access whose acknowledge has not arrived when byte 14 leaves reports
error, withdraws its request, and may or may not take effect in the core.

The ring interface loads the write, coefficient and address fields from byte 1 and the write
data from bytes 2 to 7, the last byte with the ring_clk edge that raises the request. It holds
all of them until the acknowledge has fallen. The registers load the read data with the clk edge
that raises the acknowledge and hold it until the request has fallen.

4 Registers
===========

A frame with CMD bit 6 low accesses the register at address CMD[5:0], using data bits 15:0.
Registers are 16 bits wide and read 0 in unused bits. Unused addresses read 0, and writes to
them and to read-only fields are ignored and report done. The registers are listed in the
following table.

======= ========== ======= ====== =====================================================================
Address Name       Bits    Reset  Function
======= ========== ======= ====== =====================================================================
0x00    STATUS     0       0      READY, read only: the ownership table is initialized after the last core reset; set at the 130th clk edge after rst_n rises (run R25)
0x00    STATUS     1       0      OVERFLOW_STICKY, reserved, reads 0 in rev A
0x00    STATUS     2       0      ORDER_ERROR, sticky, write 1 to clear
0x00    STATUS     3       0      COUNT_ERROR, sticky, write 1 to clear
0x00    STATUS     4       0      FORMAT_ERROR, sticky, write 1 to clear
0x00    STATUS     5       0      LIST_OVERFLOW, sticky, write 1 to clear
0x00    STATUS     6       0      ROUND_LIMIT, sticky, write 1 to clear; reads 0 but in sma_1lane_revb
0x01    CUT        11:0    0xFFF  chi-square cut; a pair is kept when its chi-square is at most CUT
0x02    WINDOW     11:0    0x010  window half-width in key units
0x03    ROUNDS     1:0     3      resolver rounds minus one (1 to 4 rounds)
0x04    EVENTS     15:0    0      trailers sent, wraps; any write clears
0x05    DISCARDS   15:0    0      discarded events' trailers sent, wraps; any write clears
0x06    OVERFLOWS  15:0    0      fibre segments with more than 16 candidates, wraps; any write clears
======= ========== ======= ====== =====================================================================

The sticky STATUS bits are set when a trailer with the matching flag leaves the east port:
ORDER_ERROR from UP_ORDER or FIB_ORDER, COUNT_ERROR from UP_COUNT or FIB_COUNT, FORMAT_ERROR
from UP_FORMAT or FIB_FORMAT, LIST_OVERFLOW from UP_OVERFLOW or FIB_OVERFLOW, and in
sma_1lane_revb ROUND_LIMIT from ROUND_LIMIT. A set in the same cycle as a clear leaves the bit
set.

A frame with CMD bit 6 high accesses the coefficients of slope bin CMD[5:0], with data bits
47:36 as coefficient a, 35:24 as b, 23:12 as c and 11:0 as d. A write updates every lane's copy.
A read returns lane 0's copy. The coefficient memories are not reset and must be written after
power-up.

5 Requests that meet
====================

5.1 Time of an access
---------------------

The registers execute a ring access at one clk edge, at most six clk cycles after the ring_clk
edge that takes byte 7 of its frame. A read returns the values from before that edge, and a
write changes them at that edge. A trailer is counted, and sets its STATUS bits, at the clk edge
after its transfer on the east port. A window overflow is counted when the window starts the
fibre segment. OVERFLOWS counts and OVERFLOW_STICKY is set after the event's last end-of-event
word is accepted and no later than the clk edge at which its trailer first stands on the east
port.

Seen from the ports, a trailer transferred before the request edge of a frame is therefore
earlier than the frame's access, and one transferred more than six clk cycles after that edge is
later. A trailer transferred in between may fall on either side.

5.2 Outcomes
------------

The following table gives the outcome wherever two requests can meet on one address or
resource. Where the ports cannot show the order of two requests, the outcome of either order is
allowed. A coefficient write that the core has completed before a core reset, or whose grant
cycle the core reset falls in, stays in the memory even when the frame then reports error,
because memories are never reset, and a core reset changes no other coefficient word.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - proposals to one upstream segment in consecutive cycles
     - each proposal is compared with the entry that includes every earlier proposal's result
   * - a proposal whose entry is being swept
     - cannot happen: sweep writes lie between the last write of one event and the next read
   * - ring coefficient write during pair processing
     - takes effect at one pair boundary in issue order (section 5.3)
   * - ring coefficient read during pair processing
     - returns lane 0's copy; pairs in flight are unaffected
   * - ring write of CUT during an event
     - takes effect at one pair boundary in issue order (section 5.3)
   * - ring write of WINDOW during an event
     - takes effect from the next event that the window takes
   * - ring write of ROUNDS during an event
     - takes effect at the end of the round in progress (section 5.3)
   * - ring read of a counter while it counts
     - returns the count at the edge of the access (section 5.1)
   * - ring read of STATUS in the cycle that a trailer sets a bit
     - returns the bit clear
   * - counter at 65535 when it counts
     - goes to 0; the counters wrap and never saturate
   * - counter clear in the cycle of an increment
     - the counter reads 0 afterwards, the increment is lost
   * - sticky bit clear in the cycle of a set
     - the bit stays set
   * - frame for this block that starts while the handshake of an earlier access is active (only
       after a short frame that requested its access, within twice the turnaround of section 3.2
       after its byte 7)
     - reports error and has no effect (run R25)
   * - ring access while the core is in reset
     - reports error and has no effect
   * - core reset that starts from byte 7 until two ring_clk cycles before the edge that takes
       byte 20 (STATUS)
     - reports error; a register access has no effect, however short the pulse (run R25)
   * - core reset that starts later in the frame
     - done or error; done means that the access took effect before the reset
   * - ring access in the first ring_clk cycle after a core reset
     - reports error, because the synchronized core-reset flag is still set
   * - ring access two to five ring_clk cycles after a core reset
     - done or error; an error has no effect (run R25)
   * - ring access six or more ring_clk cycles after a core reset
     - done, the flag is clear
   * - ring reset during a ring access
     - the access may or may not take effect; no other register changes
   * - transfer offered in the first clk cycle after a core reset
     - accepted as soon as ready is high; ready is low during reset
   * - frame arriving during a ring reset
     - dropped; after release, forwarding restarts with the first cycle of frame low

A counter clear thus takes effect between two trailers that leave around its access. Every
trailer before it is lost, and every one after it is counted. A sticky bit clear leaves the bit
set exactly when a trailer with its flag leaves after the clear.

5.3 Settings changed during an event
------------------------------------

Each setting is used at a fixed point of an event, which gives the boundary at which a write
during the event takes effect. The points are listed in the following table.

============ =========================================== ================================================
Setting      Used                                        Boundary of a write during an event
============ =========================================== ================================================
coefficients by each pair, in the lanes' address stage   one pair boundary, at the bubble of the access
CUT          by each pair, in the lanes' last stage      one pair boundary, at the edge of the access
WINDOW       once, when the window takes the banks       the next event that the window takes
ROUNDS       at the end of every round                   the end of the round in progress
============ =========================================== ================================================

Pairs are issued in increasing fibre index, and within a fibre segment in increasing upstream
index. A coefficient or CUT write therefore splits the pairs in flight at one point in issue
order. Every earlier pair uses the old value and every later pair the new, even within one fibre
segment. The point is not visible at the ports and may fall in any event in flight during the
access.

An event ends after round r, counted from 0, when no fibre segment proposed in that round or when
r is at least the ROUNDS value read at its end. An event in flight while ROUNDS changes from p to
q therefore runs p + 1 or q + 1 rounds, or, when q is below p, any number of rounds between them.

Both revisions meet this rule when ROUNDS is lowered below the round in progress, because the
resolver ends an event once the round number reaches or passes ROUNDS. The rounds_lowered run
checks it (section 5.4).

5.4 Race runs
-------------

The testbench's races run meets each outcome of section 5.2 that depends on a single clk cycle,
and checks at the ports that the two requests met. A race frame holds one trailer of its phase
at the east port, with match_ready low, and transfers it at a chosen clk edge after the frame's
request edge, which is the ring_clk edge that takes byte 7. Edge 1 is the first clk edge after
the request edge, and the trailer is counted at the edge after its transfer. The frame starts
only once its trailer waits at the east port, so the timing of the event stream does not decide
the coincidence.

The value read back shows whether the trailer's count came before or after the access, by the
rules of section 5.2. Each race has a companion frame whose trailer is counted one cycle to the
other side of the access. The two frames narrow the access edge from edges 1 to 6 (section 5.1)
to one edge, and the race passes only when that edge is the one at which the race frame's
trailer was counted. This assumes that both frames take the same number of edges to execute,
which holds for every register access of the design (the fourth clk edge after the request
edge). A write that changes a setting during events cannot be placed in one cycle from the
ports, so its check requires the change to fall inside the phase's events.

The races and their checks are listed in the following table. The phases belong to the races
run, except rounds_lowered, which is a run of its own.

================= ================================ ======================================== =========================================
Phase             Coincidence                      Observation at the ports                 Allowed cycle
================= ================================ ======================================== =========================================
clear_race        EVENTS and DISCARDS clear in     trailer transfer on match_valid and      count at the access edge (increment
                  the cycle of an increment        match_ready, counted from the request    lost), companion count one edge later
                                                   edge, and the counter read afterwards    (kept)
clear_race        STATUS clear of COUNT_ERROR in   the same, with STATUS read afterwards    set at the access edge (bit stays set),
                  the cycle of its set                                                      companion set one edge earlier (cleared)
status_race       STATUS read in the cycle that    the trailer transfer, and the read data  set at the access edge (bit read clear),
                  COUNT_ERROR, ORDER_ERROR or      in ring_out bytes 14 to 19               companion EVENTS read with the count one
                  LIST_OVERFLOW is set                                                      edge earlier (seen)
coef_inflight     coefficient write at a pair      match and trailer words of each event,   one event uses both settings
                  boundary inside an event         matched to the old, new or mixed result
cut_inflight      CUT write at a pair boundary     the same                                 one event uses both settings
                  inside an event
window_inflight   WINDOW write during the events   the same                                 an earlier event uses the old width and
                                                                                            a later one the new
rounds_inflight   ROUNDS raised from 0 to 3        the same                                 an earlier event runs one round and a
                  during the events                                                         later one four
rounds_lowered    ROUNDS lowered from 3 to 0       the same                                 one event runs a number of rounds
                  during a round                                                            between the two settings
================= ================================ ======================================== =========================================

The counter_wrap run has no race, because its counters wrap in phases without ring traffic and
are read exactly. A copy of the races case with every race frame two edges late and every write
during events moved past its stream (races_shifted) must fail each of these checks.

6 Revisions
===========

Rev B, rev C, rev D, the one-lane derivative sma_1lane and its rev B, sma_1lane_revb, differ
from rev A at the ports as given in the following table. Rev C has rev B's function, sma_1lane
has rev D's function with one chi-square lane, and sma_1lane_revb adds ROUND_LIMIT to it.

.. list-table::
   :header-rows: 1
   :widths: 20 24 16 16 24

   * - Function
     - Rev B and rev C
     - Rev D
     - sma_1lane
     - sma_1lane_revb
   * - tie-break on equal chi-square
     - more fibre stations hit keeps or takes the upstream segment, and on equal stations the
       lower fibre index
     - more fibre stations hit keeps or takes the upstream segment, and on equal stations the
       holder keeps it
     - as in rev D
     - as in rev D
   * - OVERFLOW_STICKY (STATUS bit 1, trailer bit 19)
     - set by an event's WINDOW_OVERFLOW and carried in that event's trailer, cleared by
       writing 1
     - as in rev B
     - as in rev B
     - as in rev B
   * - trailer bits 18:11
     - 0
     - PROPOSERS
     - PROPOSERS
     - PROPOSERS
   * - trailer bit 10 and STATUS bit 6
     - 0
     - 0
     - 0
     - ROUND_LIMIT
   * - event interval, back-to-back worst-case events (run R25)
     - 1,287 cycles
     - 1,287 cycles
     - 2,311 cycles
     - 2,311 cycles

In rev A, two proposals with equal chi-square go to the lower fibre index. With rev D's rule, a
proposal with equal chi-square and equal stations never displaces the holder, so an upstream
segment stays with the first fibre segment that proposed to it with the lowest chi-square and,
among those, the most stations. Rev C's and rev D's rules differ only in rounds 2 to 4, because
in round 1 a holder always has a lower index than the proposer.

PROPOSERS is the number of fibre segments of the event that had at least one candidate left
after the cut, 0 to 128. These are the segments that proposed in round 1, and the count does not
depend on ROUNDS. The trailer of a discarded event, and of an event with no fibre segments or
none with a candidate, carries 0. The number of fibre segments that had a candidate and ended
without a match is PROPOSERS minus the match count in bits 38:31. Match words carry chi-square
bits 6:0 and stations bit 1 in bits 18:11 as before.

sma_1lane issues the pairs of an event through one lane instead of two, so its worst-case event
interval is 2,311 cycles instead of 1,287 (run R25), within the limit of 2,800. Its words, registers and
ring frames are rev D's, and the ring map is unchanged. A coefficient write updates the one
lane's copy, and a read returns it.

ROUND_LIMIT in trailer bit 10 is 1 when the pass that ended the event's rounds made at least one
proposal, so that the rounds ended because their number reached ROUNDS + 1 and not on a pass
without a proposal. It is 0 for an event whose rounds ended on a pass without a proposal, and
for a discarded event or one with no fibre segments, which never enter the rounds. ROUNDS is
read at the end of each pass, so a ROUNDS write during an event acts on the flag only through
the pass at which the rounds end. The flag says how the rounds ended, not that another round
would have changed a match: a last pass whose proposals all took free upstream segments also
sets it. STATUS bit 6, ROUND_LIMIT, is set when a trailer with the flag leaves the east port, by
the rule of the other sticky bits, and a core reset clears it. Match words, the other trailer
bits, the other registers and the ring frames are sma_1lane's.
