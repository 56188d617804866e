.. ----------------------------------------------------------------
.. r03_first_route.rst: first routed layout and full sign-off
.. ----------------------------------------------------------------

=====================================
R03 First routed layout and sign-off
=====================================

The placed design of run R02 was taken through clock trees, hold and setup repair, global and
detailed routing, antenna repair, fill and the GDS merge (flow scripts of commit 84276b6), in
47 s on 8 threads. The whole sign-off then ran on it (functional and shift modes, every corner),
with the kit's DRC deck and LVS run apart.

The figures after each stage are given in the following table.

======================== ============= ============= ========== ===========
Stage                    Setup slow    Hold fast     Overflow   Router
                         WNS (ns)      WNS (ns)      (tracks)   violations
======================== ============= ============= ========== ===========
clock tree and repair    +0.434        +0.051        n/a        n/a
global route, repaired   +0.461        +0.055        1,305      n/a
detailed route           +0.600        +0.026        n/a        0
sign-off timing          +0.546        +0.046        n/a        0
======================== ============= ============= ========== ===========

The layout had 30,033 standard cells with 510,697 um2. The kit's DRC deck with its extra rules
passed in 1,594 s and LVS in 548 s. Every sign-off check passed but one.

Sign-off report lines of the failing item::

    OPEN  electrical   18 of 19 items passed, 124 s
            fail port_buffers: 164 ports meet logic with no buffer or pad between:
            fib_data[0], fib_data[10], fib_data[11], fib_data[12], fib_data[13] and 159 more

The cause was that no stage put buffers on the ports, so each port wire ran straight to its
register or logic. The fix (commit d29a7e2) inserts a buffer on every switching port before
global placement. The scan inputs are connected only at stitching, after that step, so the
stitch stage now puts a kept buffer between each scan input and its chain. A first try without
keeping it let repair remove the buffer on scan_in[5] again. With both, the port-buffer item
passes, and setup at the slow corner is +0.778 ns and hold at the fast corner +0.090 ns in
sign-off's own timing.

The global route reports overflow on tracks that the layer adjustments hold back (Metal2 at 65%
and Metal3 at 50%), at the east ends of the candidate memories, where wires between the B
channels pass round the memories' ends. Detailed routing fills them with no violation.
