.. ----------------------------------------------------------------
.. r07_reva_closure.rst: closure of rev A's layout
.. ----------------------------------------------------------------

=====================================
R07 Closure of rev A
=====================================

Run R07 made rev A's layout final before rev B is cut into it. It changed the flow's parasitics,
the floorplan, the die margins and the constraints' reset exceptions, and it was judged at the
global route of each trial and then by the sign-off command's slack and electrical checks on the
final layout. The whole sign-off of that layout is run R08. The RTL gained one fix in this run
(commit f1e82f0, the round limit that +test=rounds_lowered showed), so synthesis and the whole
layout were redone. The layout is built by ``make layout`` from commit 8dbf26c in 58 s on 8
threads.

1 Parasitics
============

Run R04 had found that sign-off times the slow corner with maximum RC and the fast corner with
minimum RC, while the flow extracted and repaired at nominal RC and kept 0.3 ns of setup slack on
every repair instead. The flow now takes each corner's wire values from the kit's rule sets
(flow/corner_rc.py): each layer's scale is the mean ratio of the kit's maximum or minimum rule set
to its nominal one. Estimates use the scaled layer values, and every extraction writes a nominal
SPEF and one per corner with its capacitance and resistance units scaled. Vias take the technology
LEF's resistance per cut (20 ohm for Via1 to Via4), as sign-off does; the platform's set-up had
given them 2 ohm. The scales on Metal2 to Metal5 are given in the following table.

====== ========= =========== ============
Corner Rule set  Capacitance Resistance
====== ========= =========== ============
slow   maximum   x 1.135     x 1.1705
fast   minimum   x 0.8685    x 0.8295
====== ========= =========== ============

Sign-off scales capacitance alone, by 1.12 and 0.88, so the flow reads the slow corner slightly
slower than sign-off. The first correlation found a second cause of disagreement: the
constraints' port delays count from the clock tree's mean arrival when they are read, and the
stages read them before any parasitics existed, so the ports' paths were timed up to 0.32 ns off
sign-off. The stages now read the constraints again after each estimate and extraction.

``make correlate`` then timed the final layout with the flow's own parasitics beside
``signoff run signoff/sma.toml --only slack,electrical`` on the same layout. The 20 worst setup
endpoints of sign-off at the slow corner in func mode are given in the following table, in ns
(flow less sign-off in the last column).

=================================== ======== ======== ==========
Endpoint                            Sign-off     Flow Difference
=================================== ======== ======== ==========
u_up_writer.u_skid.out_data[9]/D       0.755    0.569     -0.186
u_up_writer.u_skid.skid_data[14]/D     0.763    0.592     -0.171
u_up_writer.u_skid.out_data[18]/D      0.796    0.602     -0.194
u_up_writer.u_skid.skid_data[27]/D     0.805    0.636     -0.169
u_up_writer.u_skid.out_data[26]/D      0.847    0.676     -0.171
u_up_writer.u_skid.skid_data[23]/D     0.860    0.698     -0.162
u_fib_writer.u_skid.skid_data[39]/D    0.960    0.813     -0.147
u_window.fib_capture0[35]/D            0.961    0.918     -0.043
u_window.fib_capture0[37]/D            0.967    0.920     -0.047
u_fib_writer.u_skid.skid_data[38]/D    0.967    0.822     -0.145
u_fib_writer.u_skid.skid_data[1]/D     0.968    0.819     -0.149
u_fib_writer.u_skid.skid_data[3]/D     0.968    0.823     -0.145
u_fib_writer.u_skid.skid_data[42]/D    0.970    0.825     -0.145
u_window.fib_capture0[36]/D            0.971    0.926     -0.045
u_up_writer.u_skid.skid_data[21]/D     0.973    0.803     -0.170
u_up_writer.u_skid.skid_data[24]/D     0.979    0.809     -0.170
u_up_writer.u_skid.out_data[3]/D       0.994    0.817     -0.177
u_window.fib_capture1[20]/D            1.006    0.985     -0.021
u_window.up_capture1[21]/D             1.007    0.979     -0.028
u_window.fib_capture1[8]/D             1.007    0.988     -0.019
=================================== ======== ======== ==========

The 20 worst hold endpoints of sign-off at the fast corner in func mode are given in the following
table, in ns.

===================================== ======== ======== ==========
Endpoint                              Sign-off     Flow Difference
===================================== ======== ======== ==========
u_resolver.u_fibres.pointer[206]/SCD     0.103    0.086     -0.017
u_window.g_slot[9].entry[25]/SCD         0.106    0.074     -0.032
u_resolver.u_fibres.pointer[70]/SCD      0.111    0.091     -0.020
u_window.g_slot[13].entry[1]/SCD         0.113    0.092     -0.021
u_window.g_slot[10].entry[27]/SCD        0.113    0.079     -0.034
u_window.g_slot[12].entry[22]/SCD        0.114    0.083     -0.031
u_window.g_slot[7].entry[31]/SCD         0.115    0.083     -0.032
u_window.g_slot[6].entry[28]/SCD         0.116    0.081     -0.035
spare_068_flop/SCD/SCD                   0.117    0.099     -0.018
u_window.g_slot[13].entry[19]/SCD        0.118    0.093     -0.025
u_window.g_slot[15].entry[31]/SCD        0.119    0.086     -0.033
u_window.g_slot[15].entry[25]/SCD        0.120    0.088     -0.032
u_up_writer.u_skid.skid_data[19]/SCD     0.121    0.120     -0.001
u_window.g_slot[10].entry[6]/SCD         0.122    0.098     -0.024
u_regs.access_data[17]/SCD               0.125    0.102     -0.023
u_resolver.u_fibres.held[59]/SCD         0.125    0.078     -0.047
u_resolver.u_fibres.snapshot[47]/SCD     0.127    0.103     -0.024
u_up_writer.u_skid.skid_data[14]/SCD     0.127    0.128     +0.001
g_lane[1].u_lane.index_pipe[4][6]/SCD    0.127    0.102     -0.025
u_window.g_slot[10].entry[28]/SCD        0.127    0.093     -0.034
===================================== ======== ======== ==========

The flow reads every setup endpoint 0.019 to 0.194 ns below sign-off (mean 0.125 ns), the most on
the west and north ports' input paths, and every hold endpoint from 0.047 ns below to 0.001 ns
above it (mean 0.025 ns below). The setup endpoints are D pins and the hold endpoints scan data
pins of the shift paths. The flow is therefore the pessimistic side, and repair keeps no margin
of its own (setup 0.30 to 0 ns, hold 0.05 to 0 ns). The SRAMs' extra 0.10 ns of hold is kept,
because their hold into the macros was seen to need it.

2 Global-route overflow and routing outside the core
====================================================

The overflow of R06's global route was located from the router's congestion report by region
(flow/congestion_table.py, ``make congestion-table``) and from the congestion map. Its causes and
the floorplan that removes them are given in the specification, section 13.5. The trials were run
at the global route with a trial file of settings (``FLOW_TRIAL``) and placement starts 1 and 2,
each in a folder of its own. Their overflow is given in the following table, in tracks.

============================================================================ ========= =========
Trial                                                                        Start 1   Start 2
============================================================================ ========= =========
R06 floorplan, flow at the corner RC                                         1,150     --
die margins closed                                                           3,232     --
south pins at the corridor's foot, margins closed                            3,505     --
routing strip beside C1 and C2                                               413       1,544
strip beside K1 to C2, 31.68 um                                              1,839     1,089
strip beside K1 to C2, 40.32 um                                              6,263     --
B2 16 and B3 18 rows, strip K1 to C2                                         624       115
the same, match pins at B3                                                   2,459     2,365
the same, output stage held in B4                                            419       422
C3 on the south edge, no B4, B3 34 rows                                      137       90
the same, K1 and C0 3 rows lower (away from U0)                              137       34
the same, A1 to A3 held under 62%                                            465       496
the same, junction above O held under 40%                                    56        17
final floorplan, margins closed, ports kept, port delays refreshed           --        36
============================================================================ ========= =========

The final layout went into detailed routing with 36 tracks of overflow, against 1,306 in R06, and
routed with no violation. The overflow by region and the densities per region are given in the
specification, sections 13.3 and 13.5. The residue lies where the corridor is narrowed by the
strip's memories, and it moved between 17 and 159 tracks over six placement starts of the final
floorplan with the margins open, so it is placement-dependent rather than a shortage of a channel.
It stays listed as open.

No signal wire runs along a die margin any more: in R06, 129 nets ran along the margins for
27.5 mm in all, mostly along the east edge. The margins are closed to the layers that run along
them, and only the pins' own layer crosses a margin. The integration notes say so, section 5.

Closing the margins first left ring_rst_n driving its synchronizer with no port buffer, because
timing repair took the buffer out of a path bounded by the reset's max delay. The input ports'
buffers are now kept through repair, and sign-off's port buffer item passes.

The densities per region exceed the issue's aim of about 65% in A1, A2 and B1 (76.4%, 75.5% and
67.2% routed; A3 68.9%). The west tower's height is fixed by its five memories, and holding its
channels under 62% at placement sent the logic into B1 and the corridor, which then overflowed.
The congestion map shows no overflow in A1 to A3 or B1, and rev B's 14 spare cells and new nets
routed there with no violation (run R08), so the figure is accepted with that reason and listed.

3 Exceptions
============

Sign-off reported 2,768 excepted endpoints of 20,354 timed in R06, from 7 exceptions. They were
counted by exception and mode on the routed layout. Most of them (2,532) are the reset pins' bound
and removal cut in shift mode, where scan_mode bypasses both reset synchronizers and the pins reach
every register's clear, as the reason says. In func the reset pins' exceptions now end at the four
synchronizer flops, so recovery and removal from the synchronizers' outputs stay timed at every
other clear (1,150 clears). The table of every exception, the endpoints that it covers and its
reason is in the specification, section 12.2. No multicycle path is used and no path within one
clock is cut.

4 Cells and slack
=================

The main figures before and after are given in the following table. The sign-off figures of R07
come from ``--only slack,electrical`` on the final layout; run R08 repeats them in the whole
sign-off.

=========================================== ================ ================
Figure                                      R06              R07
=========================================== ================ ================
setup slack, slow corner, flow              +0.720 ns        +0.569 ns
setup slack, slow corner, sign-off          +0.550 ns        +0.755 ns
hold slack, fast corner, flow               +0.073 ns        +0.050 ns
hold slack, fast corner, sign-off           +0.077 ns        +0.102 ns
global-route overflow before detailed route 1,306 tracks     36 tracks
nets along a die margin                     129              0
cells, cell area                            29,607, 505,323  29,975, 510,610
utilization (own script)                    56.1%            56.7%
spare groups, farthest row point            226, 49.5 um     230, 47.2 um
excepted endpoints (func + shift)           2,768            see R08
=========================================== ================ ================

5 Not done or not checked
=========================

The global-route overflow is not zero, and A1, A2 and B1 stay above 65% density, as above. The
correlation covers the 20 worst endpoints of each kind in func mode only, and the shift mode's
and the typical corner's were not compared.
