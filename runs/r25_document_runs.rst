.. ----------------------------------------------------------------
.. r25_document_runs.rst: run R25, event intervals and ring outcomes
.. ----------------------------------------------------------------

=====================================================
R25 Document runs: event intervals and ring outcomes
=====================================================

1 Cause
=======

The documents gave 1,084 cycles (two lanes) and 2,078 (one lane) as the interval of back-to-back
worst-case events, and said that the window never stalls the lanes within an event. Both figures
are the bench's workload run (figure bench_event_cycles), whose upstream keys lie every 8 at
WINDOW 63, so that no upstream segment is read and dropped. The ring rules for a frame that
follows a short frame, for a core reset late in a frame and shortly before an access, the time of
READY and of the overflow count were also open or false. This run measures them on the RTL of
every design.

2 Runs
======

``make doc-runs`` ran on commit c023d7f in 36 s (cores 8 to 11, one thread a run, four runs side
by side), and ``make doc-runs-bad`` in 9 s. The cases come from each design's own model
(``tests/doc_runs/gen_doc_runs.py``) and run on the locked bench with a monitor beside it
(``tests/doc_runs/doc_monitor.sv``), beside each design's own workload case. Every layout has
20 back-to-back events at WINDOW 16, with match_ready high and no ring traffic, and every run
ended with BENCH PASS. The interval is the mean of the trailer transfers in the bench's steady
window, 17 intervals after the first two trailers. The bench's own figure rounds the mean plus
0.5, so it reads one cycle above a whole mean (1,288 for 1,287.1), and the workload's 1,083.4
reads 1,084. The summary's last lines for rev A were:

::

    rtl    skip_240   PASS         1288   1287.12  1285  1289
    rtl    workload   PASS         1084   1083.43  1071  1092
    rtl overflow: 20 events, first count 23 to 813 edges after the last end-of-event word, last count 681 to 683 edges before the trailer stands
    rtl reset_after, 1 ns pulse: error at 0.25 to 5.25 cycles, done at 5.5 to 7.0 cycles
    rtl reset_after, 100 ns pulse: error at 0.25 to 5.0 cycles, done at 5.25 to 7.0 cycles
    rtl READY: set at clk edge 130 after rst_n rose (170 resets)
    rtl: every run passed

The bad input fails as it must:

::

    FAIL build/doc_runs/bad/logs/interval_skip_240.log: no verdict
    FAIL bad reset_after: status 01 with CUT fff after it

3 Event intervals
=================

The mean intervals, with the least and largest single interval, are given in the following table
in clk cycles. Rev B, the grade, rev C and rev D give rev A's means within 0.1 cycle on every
layout and 1,083.1 to 1,083.4 on the workload, and sma_1lane_revb gives the derivative's.

=================================================== ======================== ========================
Layout (128 fibre segments, 16 candidates each)     Two lanes (rev A)        One lane (sma_1lane)
=================================================== ======================== ========================
16 upstream segments at one key                     1,047.0 (1,045 to 1,049) 2,071.0 (2,069 to 2,073)
16 groups of 16 keys 40 apart, 8 fibres a group     1,227.0 (1,224 to 1,230) 2,131.0 (2,129 to 2,133)
8 groups of 16, 16 untaken segments between groups  1,242.9 (1,239 to 1,247) 2,210.9 (2,207 to 2,215)
the same, 16 more ahead of the first group          1,259.0 (1,256 to 1,263) 2,226.9 (2,224 to 2,231)
240 segments at key 0, then 16 that all fibres take 1,287.1 (1,285 to 1,289) 2,311.1 (2,309 to 2,313)
bench's workload run, keys every 8, WINDOW 63       1,083.4 (1,071 to 1,092) 2,077.6 (2,072 to 2,086)
=================================================== ======================== ========================

The window reads the upstream list one segment a cycle into its 16 slots. Against the first
layout, each of the 15 refills of the second costs 12.0 cycles with two lanes and 4.0 with one,
and each upstream segment read and dropped one cycle: the third layout adds 112 dropped segments
and 7 refills, the fourth 128 and 7, and the fifth 240 dropped segments. At most 240 upstream
segments can lie below the windows, so the last layout is the worst case: 1,287 cycles with two
lanes and 2,311 with one, within the limit of 2,800.

4 Ring, READY and overflow
==========================

The outcomes on rev A and the derivative are given in the following table. They are the same on
both. Each write is of CUT = 0x155, and the read of CUT after it shows whether it took effect.

========================================= ========== ===============================================
Case                                      Trials     Outcome
========================================= ========== ===============================================
read frame of 8 to 20 bytes for this      116        L + g of 12 or less: STATUS 0x03, RDATA 0, CUT
block, g low cycles, then a write                    keeps 0x0AA. 13 or more, or a full-length read
                                                     before it: done
1 ns core reset from the byte 7 edge to   104        0 to 10.875 cycles after: STATUS 0x03. 11.0 to
the byte 20 edge, in eighths of a cycle              12.875 cycles after: STATUS 0x01. CUT reads
                                                     0xFFF after each
write whose byte 7 is taken 0.25 to 7     56         error up to 5.0 (100 ns) or 5.25 cycles (1 ns),
cycles after a 1 ns or 100 ns core reset             done from 5.25 or 5.5 cycles. Every error left
                                                     CUT at 0xFFF, every done wrote it
READY after rst_n rises                   170        set at the 130th clk edge, every time
OVERFLOWS, 20 events of 128 overflows     20         first count 23 to 813 edges after the event's
                                                     last end-of-event word (one lane 23 to
                                                     1,837), last count 681 to 683 edges (one lane
                                                     689 to 691) before its trailer first stands on
                                                     the east port
OVERFLOW_STICKY (rev B on)                1          set at the edge at which the first overflowing
                                                     event's trailer first stands
========================================= ========== ===============================================

The expected statuses of the third case were set from the outcomes of its first run. The check
that the run adds is that every error had no effect and every done took effect. In the first
case a 20-byte frame carried the read data 0x0AA in bytes 14 to 19, most significant byte first,
and the bench checked HOP - 1 in byte 0 of every frame, short ones included. The grade counts
the overflows one edge later, behind its port registers.

5 Not checked
=============

The runs are RTL simulations in the project's simulator alone, without the netlists or Verilator.
The reset cases and the short frames ran at the ring_clk phases that the bench's 50.3 ns period
gives over the sweep, so the edges between error and done (5.0 to 5.5 cycles after a core reset)
can lie elsewhere at other phases. The order checks past the 256th upstream and 128th fibre
segment, and the drop of an incomplete fibre segment, were read from the writers' RTL and not run
here.
