# ----------------------------------------------------------------
# sma_revc.tcl: layout settings of rev C
# ----------------------------------------------------------------

# Read after settings.tcl, whose values hold unless set here.

# ----------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------

# The narrows and the junction are held as in the 160 MHz grade, the
# junction at 18% rather than 15%, which left 1 to 4 tracks of overflow
# beside C2 in rev C's trials. The east end of B3 beside the match pins
# is held at 20%, because hold repair puts buffers on the match outputs
# there, and the pins' gcells in the die margin overflowed by a track
# in most layouts without the hold. The box reaches past B3's top row
# to the halo of C2.
lappend regions narrows   601.48 430.00 755.84 620.00
lappend regions east_pins 1500.00 69.36 1540.32 200.00
set junction_at [lsearch -exact $regions junction]
set regions [lreplace $regions $junction_at+1 $junction_at+4 601.48 141.97 755.84 260.00]
set region_density_limits {B2 45 B3 45 junction 18 narrows 45 east_pins 20}

# ----------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------

# Reserve of the resolver loop for a later metal-only change: two spare
# MUX2 levels with their wires to a group and back, and 0.05 ns.
set loop_reserve 1.15

# ----------------------------------------------------------------
# Spares
# ----------------------------------------------------------------

set spare_pitch 66.0

# Spare flops take the clock of the registers around them, gated ones
# included, and join leaves that clock registers of the design once the
# clock trees are built.
set spare_flop_leaves design

# Stage hooks: the pins are placed as rev A's floorplan has them, the
# clock tree is built as channel branches off a corridor trunk, spare
# groups are legalized and held once they are made, and neighbouring
# tied memory pins share their tie cells after the placement's repair
# and again after the last repair on global routes.
set stage_hooks {
    pins            pins_from_def.tcl
    clock_tree      clock_branches.tcl
    spares_placed   spares_fixed.tcl
    place_repaired  shared_ties.tcl
    route_repaired  shared_ties_routed.tcl
}

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

# Rev C's roots of gates drive up to 15 gates each, whose trees differ
# in depth, so the gates below each root are balanced as well.
set clock_balance_gates 1

# Roots stand 15 um inside the spine, since legalization among rev C's
# roots and pads moved the root of B1's gates east of the spine, where
# its input pin made the trunk's net span K1.
set clock_mouth_inset 15.0

# Tree cells, once legalized, stay where they are while later cells go
# in around them.
set clock_cells_held 1

# ring_clk's tree runs up the corridor beside C0 to C2 and K1, where the
# memories' edges leave 12 tracks a gcell. Its nets take default widths
# and spacing: the non-default rule took two to three tracks a net, and
# ring_clk at 20 MHz needs no margin against coupling.
set clock_other_options {-apply_ndr none}

# Estimate less routed middle of each branch and of each gate below a
# root of gates, in ns, less their mean. They were measured on the
# flow's maximum-RC SPEF of two layouts with these settings and averaged.
# The big gated trees of the lanes, the window and the registers come
# early against the flow's estimate, the resolver's fibre groups late.
#   unit                                                      offset
set clock_branch_offsets {
    {A1}                                                       0.030
    {A1_gates}                                                 0.041
    {A2}                                                       0.020
    {A2_gates}                                                 0.017
    {A3}                                                       -0.027
    {A3_gates}                                                 -0.052
    {B1}                                                       0.076
    {B1_gates}                                                 0.078
    {B2}                                                       -0.028
    {B2_gates}                                                 -0.031
    {B3}                                                       -0.028
    {B3_gates}                                                 -0.030
    {corridor_foot}                                            -0.075
    {corridor_middle}                                          -0.029
    {corridor_middle_gates}                                    -0.021
    {corridor_north}                                           0.046
    {corridor_north_gates}                                     0.045
    {corridor_south}                                           -0.037
    {g_lane\[0\].u_lane.u_pipe_gate.u_cell}                    0.026
    {g_lane\[1\].u_lane.u_pipe_gate.u_cell}                    0.009
    {u_regs.u_access_gate.u_cell}                              -0.006
    {u_regs.u_read_gate.u_cell}                                0.006
    {u_resolver.g_candidate\[2\].u_capture_gate.u_cell}        -0.005
    {u_resolver.g_candidate\[3\].u_capture_gate.u_cell}        0.005
    {u_resolver.u_fibres.g_group\[11\].u_group_gate.u_cell}    -0.006
    {u_resolver.u_fibres.g_group\[12\].u_group_gate.u_cell}    -0.007
    {u_resolver.u_fibres.g_group\[2\].u_group_gate.u_cell}     -0.007
    {u_resolver.u_fibres.g_group\[3\].u_group_gate.u_cell}     0.007
    {u_resolver.u_fibres.g_group\[7\].u_group_gate.u_cell}     0.009
    {u_resolver.u_fibres.u_snapshot_gate.u_cell}               -0.007
    {u_sort.u_best_gate.u_cell}                                -0.012
    {u_sort.u_write_gate.u_cell}                               -0.011
    {u_window.g_slot\[0\].u_gate.u_cell}                       -0.010
    {u_window.g_slot\[12\].u_gate.u_cell}                      -0.011
    {u_window.g_slot\[1\].u_gate.u_cell}                       0.009
    {u_window.g_slot\[2\].u_gate.u_cell}                       0.007
    {u_window.g_slot\[4\].u_gate.u_cell}                       0.018
    {u_window.g_slot\[7\].u_gate.u_cell}                       0.006
    {u_window.g_slot\[8\].u_gate.u_cell}                       -0.013
    {u_window.g_slot\[9\].u_gate.u_cell}                       -0.005
    {u_window.u_first_gate.u_cell}                             -0.005
    {u_window.u_prep_gate.u_cell}                              -0.011
}
