.. ----------------------------------------------------------------
.. r04_setup_margin.rst: sign-off setup miss and repair margin
.. ----------------------------------------------------------------

=========================================
R04 Sign-off setup miss and repair margin
=========================================

The layout with port buffers (commit d29a7e2, synthesis of commit ef16d03) was routed clean,
with setup +0.317 ns at the slow corner and hold +0.083 ns at the fast corner by the flow's own
timing. The whole sign-off on it then failed one item.

Sign-off report lines::

    FAIL  slack        38 of 39 items passed, 100 s
            fail setup/func/slow_1p08V_125C: -0.15383 ns (at least 0),
            u_resolver.bank$_DFFE_PP0P_/Q to u_owner_ram.u_macro/A_ADDR[3];
            1 of 9000 endpoints miss, by 0.1538 ns in all

The same path arrived at 8.42 ns in the flow and at 8.96 ns in sign-off. Sign-off times the
slow corner with the extraction's capacitance times 1.12, while the flow extracts at nominal.
The path runs from the resolver in channel A3 to the candidate words and back to the ownership
memory, and crosses three nets of about 200 fF, each driven by a buf_1 or inv_2 that setup
repair had left there, plus a 0.78 ns delay cell that hold repair had put at the memory pin.
The small drivers turned the extra capacitance into slews of up to 1.2 ns.

The fix (commit 5c7ad7f) makes every repair keep 0.3 ns of setup slack in hand, and hold
repair keep it too, instead of 0. The results before and after are given in the following
table.

================================ ============== ==============
Figure                           Before         After
================================ ============== ==============
flow setup WNS, slow (ns)        +0.317         +0.680
flow hold WNS, fast (ns)         +0.083         +0.070
sign-off setup slack (ns)        -0.154         +0.524
sign-off hold slack (ns)         +0.090         +0.082
standard cells                   30,086         30,035
global route overflow (tracks)   301            391
================================ ============== ==============

The remaining sign-off checks of that run passed (IR drop with the feed points, LVS, routing,
antennas, electrical, crossings, gate-level simulation, power), apart from DRC, whose result
is recorded in run R05.
