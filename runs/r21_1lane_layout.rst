.. ----------------------------------------------------------------
.. r21_1lane_layout.rst: run R21, the derivative's layout and sign-off
.. ----------------------------------------------------------------

============================================
R21 One-lane derivative: layout and sign-off
============================================

1 Layout
========

.. image:: sma_1lane_layout.png
   :alt: routed layout of sma_1lane
   :width: 480

The derivative is laid out by ``make l1-layout`` with the settings of ``flow/sma_1lane.tcl``
and the floorplan of run R20, and its last violations are repaired on the extracted routes by
the flow's ECO stage (``make l1-eco``, layout ``sma_closure``). The route stage's global route
overflowed by 1,327 tracks, and detailed routing left 0 violations and 0 antenna violations.
The congestion map of that global route is ``sma_1lane_congestion.png`` (``make
l1-congestion-picture``). The ECO stage's log is given below.

::

    eco closure: 15 cells added
    eco closure: 0 cells removed
    eco closure: 0 cells moved
    eco closure: 2 cells resized
    eco closure: 32 nets routed again
    eco closure: detailed route left 0 violations, 0 antenna violations
    timing after closure, slow: setup WNS 0.383 TNS 0.000, hold WNS 0.262 TNS 0.000 ns
    timing after closure, fast: setup WNS 2.032 TNS 0.000, hold WNS 0.076 TNS 0.000 ns

The excerpt above is the log of an earlier trial of the closure stage. The closure stage of the
layout signed off here added 57 cells (56 hold buffers and one capacitance buffer), resized none
and routed 109 nets again, with the same slacks at the slow corner and 2.065 ns setup and 0.068
ns hold at the fast corner (its log, read again for run R23).

The placed layout's cross-sections (``onelane/cross_sections.py placed``) are given below. A
net counts for a memory if it has a pin above it and a pin below it and one in its column or
the corridor, and the tracks are those of Metal2 and Metal4 beside its narrowest height, before
and after the router's layer adjustments.

::

    band    col      y (core um)        binding y  free um   all    adj   nets  share     adj
    C0      east  540.05-604.41   550.12-604.41      78.72   328    196    211  64.3%  107.7%
    C1      east  425.69-490.05   425.69-490.05     675.20  2812   1687    217   7.7%   12.9%
    C2      east  351.33-415.69   351.33-415.69     675.20  2812   1687    211   7.5%   12.5%
    C3      east  236.97-301.33   236.97-301.33     675.20  2812   1687    160   5.7%    9.5%
    U0      west  550.12-668.90   550.12-604.41      78.72   328    196     71  21.6%   36.2%
    U1      west  118.19-236.97   118.19-136.97     160.37   668    399     71  10.6%   17.8%

Every band is within 60% of its tracks except C0, whose upper 54 um share their height with U0,
and that is where the remaining overflow lies.

2 Sign-off
==========

``signoff run signoff/sma_1lane.toml --record`` gave SIGNOFF PASS and wrote the derivative's
figures to ``signoff.csv``. Its last lines follow.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 88 s
   PASS  power        4 of 4 items passed, 178 s
   PASS  lvs          12 of 12 items passed, 292 s
   PASS  drc          3 of 3 items passed, 723 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS sma_1lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make l1-checks`` passed every own check, and ``make handoff HANDOFF_REV=sma_1lane`` built and
checked the derivative's views (PASS). The power windows are ``make power-windows-1lane`` and
``make power-average REV=1lane``.

3 Results
=========

The derivative's results against rev C's (run R15) are given in the following table.

=============================== ================================ ================================
Figure                          Rev C                            Derivative
=============================== ================================ ================================
die                             1,644,565 um2                    1,480,027 um2 (-10.0%)
placed cells, cell area         29,435, 531,735 um2              25,003, 461,545 um2
utilization                     59.0%                            58.7%
density, routed                 A1 79.5%, A2 75.6%, A3 75.9%,    A1 50.3%, A2 70.8%, A3 55.0%,
                                B1 73.5%                         corridor 67.2%, B1 65.8%,
                                                                 BK0 75.4%, BK1 85.3%, B3 66.5%,
                                                                 foot 73.6%
setup, slow corner              +0.838 ns                        +0.443 ns at
                                                                 u_resolver.g_candidate[2].
                                                                 captured_word[38] from C2
hold, fast and slow corners     +0.073 ns, +0.250 ns             +0.093 ns at
                                                                 u_resolver.u_fibres.held[27],
                                                                 +0.304 ns
shift, setup at the slow corner +1.678 ns                        +1.353 ns
loop reserve (1.15 ns)          1.507 ns                         1.989 ns
clk arrival spread, slow        0.162 ns                         0.305 ns (open)
clk tree nets across a memory   0                                0
static drop                     0.24%                            0.12%
spares                          6.65%, 46.2 um                   6.6% of the routed cell area,
                                                                 48.6 um, 167 flops
power, whole workload run       28.110 mW                        23.352 mW
core idle                       16.009 mW                        14.237 mW
back-to-back events             41.308 mW                        28.532 mW
one event every 20 us           25.80 mW                         24.84 mW
worst-case event                1,084 cycles                     2,078 cycles
overflow before detailed route  0 tracks                         1,327 tracks (open)
=============================== ================================ ================================

The idle figure, the steady window and the mean at one event every 20 us come from windows of
the same workload run (``signoff/sma_1lane_power_*.toml``), and the mean uses the bench's 2,078
cycles (14,841 ns) an event. All power figures rest on activity from a run without cell delays
and are estimates in that sense.

4 Open
======

- The global route before detailed routing overflows by 1,327 tracks at C0's upper 54 um, where
  U0 is beside it (run R20).
- A2 routes at 70.8%, over the aim of about 65%. It holds the window and the upstream writer,
  and holding it lower moved the logic into B1 and the banks' channels and stopped the route
  (run R20). The banks' channels (75.4%, 85.3%), the foot (73.6%), the corridor (67.2%), B1
  (65.8%) and B3 (66.5%) are over the aim as well. The channels hold the read registers of 784
  um of memory pins in 40 um of rows, and the foot and B3 lie beside the ownership table.
- The register arrival spread is 0.305 ns against the aim of 0.20 ns. B1 alone spans 1.270 to
  1.542 ns and the fibre state's gated groups in A3 are the latest (1.575 ns). The branch
  offsets that rev C measured were not measured for the derivative.
