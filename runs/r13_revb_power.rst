.. ----------------------------------------------------------------
.. r13_revb_power.rst: run R13, where rev B's power goes
.. ----------------------------------------------------------------

==========================================
R13 Where rev B's power goes
==========================================

1 Runs
======

Rev B's released layout (build/flow/sma_revb.def, sha256 f63d3a7130857adb..., the same as
release 1.0.1's) was signed off again, and its power was split by group, unit, window and
memory before any change for rev C. Every figure comes from the sign-off command's power check
on the bench's workload run, at the typical corner in func, with clk at 7.142 ns and parasitics
extracted from the layout. The activity comes from the final netlist without cell delays, so
glitch power is left out. The run lasts 184,031.485 ns, 25,767 clk cycles.

The windows come from configurations that hold only the power check's parts and no limits
file, so no power goal judges them (``make power-windows-revb``). The runs are given in the
following table.

================= ================================= =================== ========
Folder            Configuration                     Window (ns)         mW
================= ================================= =================== ========
sma_revb          sma_revb.toml, whole sign-off     0 to 184,031        38.344
power-revb-idle   sma_revb_power_idle.toml          1,200 to 79,440     25.753
power-revb-steady sma_revb_power_steady.toml        109,326 to 163,491  53.277
================= ================================= =================== ========

The whole sign-off gave SIGNOFF PASS with 31 checks passed. The idle window is the ring's load
phase with the core idle. The core reset ends at 267.8 ns, the ownership table's initialization
128 cycles later at about 1,182 ns, and the bench then sends the phase's 71 frames and offers the
first word of the first event at 79,440.5 ns. The window starts at 1,200 ns, so that the
initialization is left out, and ends before that word. The steady window is the one over which
the bench measures the event interval (FIGURE steady_from_ns and steady_to_ns).

2 Breakdown
===========

The report's figures of each run are given in the following table, in mW. Clock, sequential,
combinational and macro power add up to the total.

================= ======== ========= ======= ======= ===== ========== ============= ======
Run               internal switching leakage total   clock sequential combinational macro
================= ======== ========= ======= ======= ===== ========== ============= ======
sma_revb          31.528   6.809     0.0074  38.344  7.354 17.797     3.294         9.900
power-revb-idle   21.355   4.391     0.0073  25.753  7.267 17.634     0.349         0.502
power-revb-steady 43.860   9.410     0.0075  53.277  7.452 19.819     6.424         19.581
================= ======== ========= ======= ======= ===== ========== ============= ======

While the core is idle the registers draw 17.6 mW, almost as much as over the whole run,
because only 24 clock gates stop any of them, and the clock tree adds 7.3 mW whatever the core
does. Together they are 24.9 of the 25.8 mW of the idle window.

The power by unit (``make power-groups``, signoff/power_groups.py, whose total matched power_mw
within 0.001% on each run) is given in the following table, in mW.

========================= ======== ======== ========
Unit                      Whole    Idle     Steady
========================= ======== ======== ========
u_up_writer               0.955    1.051    0.986
u_fib_writer              1.034    1.156    1.079
u_window                  3.224    2.901    3.982
g_lane[0].u_lane          3.045    2.006    4.469
g_lane[1].u_lane          3.044    2.007    4.450
u_sort                    1.585    1.471    1.843
u_resolver                4.734    4.676    5.119
u_regs                    1.082    1.100    1.109
u_ring                    0.121    0.129    0.120
upstream lists U0, U1     1.233    0.086    2.132
fibre lists F0, F1        1.268    0.086    2.195
coefficients K0, K1       4.682    0.147    9.513
candidate banks C0 to C3  2.346    0.141    4.946
ownership table O         0.381    0.043    0.816
clock tree                7.296    7.216    7.386
repair and hold buffers   0.823    0.078    1.588
spare cells               1.337    1.315    1.361
ports, resets, top logic  0.155    0.144    0.182
total                     38.344   25.753   53.277
========================= ======== ======== ========

The resolver's fibre state (128 held flags and 256 pointer bits) alone draws 2.14 mW, the
registers' unit 1.08 mW, and the lanes' data stages 4.26 mW. The 230 spare flops sit on clock
leaves and draw about 1.3 mW in every window.

3 Memories
==========

Every wrapper drives A_REN as the inverse of A_WEN, and every unit asserts a write only in a
cycle in which it asserts the enable. With N = 25,767.5 cycles and f the fraction of time high
in the run's activity, the writes are f(A_WEN) x N and the reads (f(A_MEN) - f(A_WEN)) x N. A
simulation of the same run on the RTL with counters bound to the wrappers, the bench unchanged
(``make power-sim REV=revb``), counted the same at every edge. The counts and the accesses that
the function needs are given in the following table.

============== =========== ====== ====== ============ ============= ========
Memory         Enable-high Reads  Writes Needed reads Needed writes mW
============== =========== ====== ====== ============ ============= ========
U0             2,749       1,373  1,376  1,376        1,376         0.625
U1             2,654       1,326  1,328  1,328        1,328         0.606
F0             2,752       1,376  1,376  1,376        1,376         0.643
F1             2,656       1,328  1,328  1,328        1,328         0.624
K0             10,943      10,855 88     363          88            2.341
K1             10,938      10,850 88     310          88            2.340
C0             2,064       1,720  344    3,111 (all)  344           0.595
C1             2,064       1,720  344    (in C0)      344           0.595
C2             1,980       1,648  332    (in C0)      332           0.577
C3             1,980       1,648  332    (in C0)      332           0.577
O port A       2,010       1,831  179    1,831        141           0.378
O port B       2,010       0      2,010  0            1,972         (in O)
============== =========== ====== ====== ============ ============= ========

The workload case holds 13 events (10 worst-case events and 3 of 48 upstream and 24 fibre
segments), 2,704 upstream segments, 1,352 fibre segments, 88 coefficient write frames and 53
coefficient read frames. The model, fed with the case, gives 310 changes of bin on each lane and
1,831 proposals. The function needs one coefficient read per change of bin per lane, each ring
write in every lane and each ring read in lane 0; one list write per word and one read by the
window's walk; one candidate write per fibre segment and one read per proposal and per match
word; and for the ownership table one read and one write per proposal, the 128 cycles of
initialization and one sweep entry per event on each port.

K0 and K1 are enabled for every pair, about 30 times the accesses that the function needs, at
39.4 pJ per enabled cycle (2.341 mW x 184.03 us / 10,943). The candidate banks are read once per
fibre segment in every pass of the resolver, 6,736 reads against 3,111. The window reads five
upstream segments fewer than were written, because its walk ends with the last fibre segment,
and O's 38 extra writes on each port come from the core reset, during which the initialization's
blind write is already enabled.

4 Average
=========

At one worst-case event every 20 us the mean power is P_idle + (P_steady - P_idle) x T_event /
20 us, with T_event = 1,084 x 7.142 ns = 7,742 ns (``make power-average REV=revb``): 25.753 +
(53.277 - 25.753) x 0.387 = 36.41 mW.

5 Not checked
=============

Glitch power is left out by the power check. Only the bench's workload run was measured.
