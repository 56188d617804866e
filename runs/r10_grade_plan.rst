.. ----------------------------------------------------------------
.. r10_grade_plan.rst: planning and first layout of the 160 MHz grade
.. ----------------------------------------------------------------

=====================================
R10 Planning of the 160 MHz grade
=====================================

Run R10 timed rev B's released layout at the grade's period to find what the RTL must change,
and laid out the grade once with rev A's settings to find what the floorplan must change. The
grade's section of the specification (section 19) was written from both.

1 Released layout at 6.25 ns
============================

``make g160-retime-revb`` times rev B's final layout (release 1.0.1) at the slow corner with the
parasitics of its sign-off run and the func constraints with clk at 6.25 ns. It found 16 failing
endpoints and 52 within 0.1 ns of failing (WNS -0.271 ns, TNS -1.67 ns). The failing endpoints
are listed in the following excerpt.

::

    endpoint  -0.271 u_up_writer.u_skid.out_data[9]$_DFFE_PP_/D from up_valid
    endpoint  -0.262 u_up_writer.u_skid.skid_data[14]$_DFFE_PP_/D from up_valid
    endpoint  -0.234 u_up_writer.u_skid.out_data[18]$_DFFE_PP_/D from up_valid
    endpoint  -0.220 u_up_writer.u_skid.skid_data[27]$_DFFE_PP_/D from up_valid
    endpoint  -0.175 u_up_writer.u_skid.out_data[26]$_DFFE_PP_/D from up_valid
    endpoint  -0.164 u_up_writer.u_skid.skid_data[23]$_DFFE_PP_/D from up_valid
    endpoint  -0.071 g_lane[0].u_lane.s3_inner_y[21]$_DFF_P_/D from g_lane[0].u_lane.s2_residual_y[0]$_DFF_P_/Q
    endpoint  -0.045 u_up_writer.u_skid.skid_data[21]$_DFFE_PP_/D from up_valid
    endpoint  -0.042 g_lane[0].u_lane.s3_inner_y[20]$_DFF_P_/D from g_lane[0].u_lane.s2_residual_y[0]$_DFF_P_/Q
    endpoint  -0.039 u_up_writer.u_skid.skid_data[24]$_DFFE_PP_/D from up_valid
    endpoint  -0.033 u_fib_writer.u_skid.skid_data[39]$_DFFE_PP_/D from fib_valid
    ...
    retime: 52 endpoints within 0.1 ns, 16 failing

Fourteen of the 16 are the skid registers behind up_valid and fib_valid, whose load enables the
port's valid drives through the port buffer and a buffer tree of three levels. The grade takes
both ports into a port register with no enable and a three-entry buffer (specification, section
19.3). The other two are the lanes' stage 3, which the grade's synthesis and repair at 6.25 ns
map faster with no RTL change. The next 36 are the memory read captures (u_window.fib_capture0,
fib_capture1, up_capture1), with 0.05 to 0.1 ns, which section 19.5 covers.

2 First layout
==============

The grade's RTL was synthesized with its own constraints and laid out with rev A's settings,
except for the spare grid, whose 70 um pitch left one row point in B2 50.2 um from a group after
legalization (``spares: 1 row points beyond 50.0 um``), so the first layout used 66 um. The
layout routed with no violation. Its figures are given in the following table, beside rev A's
final layout (run R07).

=============================================== ============ ============
Figure                                          Rev A (R07)  Grade, first
=============================================== ============ ============
clk period (ns)                                 7.142        6.25
cells                                           29,975       31,631
cell area (um2)                                 510,610      538,920
utilization (project's script)                  56.7%        59.8%
placed setup WNS, flow (ns)                     n/a          +0.064
global-route overflow (tracks)                  36           72
router violations                               0            0
setup WNS, sign-off, slow (ns)                  +0.755       +0.022
hold WNS, sign-off (ns)                         +0.102       +0.070
clk spread, slow, maximum-RC SPEF (ns)          0.369        0.491
A1, A2, A3, B1 routed density                   76, 76, 69,  79, 79, 73,
                                                67%          72%
=============================================== ============ ============

The sign-off figures are from ``signoff run signoff/sma_160.toml --only slack,electrical``, which
passed both checks. Its worst setup endpoint was a memory read, u_fib_list1's A_DOUT[42] to
u_window.fib_capture1[34], with 0.022 ns. The placed setup WNS at the slow corner, with scan
flops, clock gates, OCV and uncertainty in, was +0.064 ns, above the bound of -5% of the period
(-0.31 ns) before the clock tree, so no long path needed an RTL change beyond the ports.

Of the 72 tracks of overflow, 67 lay in the corridor: 16 vertical where U0 and U1 face K1 and C0
(the window's nets between A1, A2 and B1), and the rest horizontal and vertical above the
ownership table, where the resolver's nets meet the south pins and the output stage. The cell
area grew by 28,300 um2: the writers by 13,000 um2 with the port registers and buffers, the
synthesized logic of the other units by about 5,600 um2, placement and route repair by 6,000 um2,
and the spares by 3,200 um2 at the tighter grid. Run R11 follows from these figures.

3 Not run
=========

The whole sign-off, the bench, the equivalence proofs and the project's checks did not run on
this layout.
