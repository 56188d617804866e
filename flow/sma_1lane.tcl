# ----------------------------------------------------------------
# sma_1lane.tcl: layout settings of the one-lane derivative
# ----------------------------------------------------------------

# Read after settings.tcl, whose values hold unless set here. The
# derivative has an outline, memories, channels and pins of its own
# (specification, section 22).

# One lane: the floorplan check finds no instance of a second lane.
set lanes 1

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

# The die is the largest 3:2 rectangle within the ceiling of
# 1,480,100 um2, 1489.98 x 993.32 um (1,480,025 um2), since the cell
# area measured at the trial placement puts the 56% point there
# (specification, section 22.2). The core keeps rev A's margins on
# the west, south and east.
set die_width    1489.98
set die_height   993.32
set core_x       15.36
set core_y       11.34
set core_sites   3041
set core_rows    257
set core_width   [expr {$core_sites * $site_width}]
set core_height  [expr {$core_rows * $row_height}]

# West column, north to south: F0 pins down at the top, A1, F1 pins up
# and U0 pins down back to back, A2, U1 pins up, and A3 at the south
# edge. East column: K0 pins down at the top, B1, the candidate banks in
# facing pairs (C0 and C1 about BK0, C2 and C3 about BK1) beside the east
# strip, B3, and the ownership table O pins up at the south edge. C1 to
# C3 face A2 and U1 faces B3, so the vertical wires past them use the
# other column's channel. Only the lower 44 um of U0 and the upper part
# of C0 share a height, because B3 and the banks' channels cannot be
# lower (specification, section 22.3).
#   instance               master                            x     y        orient
set macro_placement {
    u_fib_list0            RM_IHPSG13_1P_256x48_c2_bm_bist   west  top      R0
    u_fib_list1            RM_IHPSG13_1P_256x48_c2_bm_bist   west  678.90   MX
    u_up_list0             RM_IHPSG13_1P_256x48_c2_bm_bist   west  550.12   R0
    u_up_list1             RM_IHPSG13_1P_256x48_c2_bm_bist   west  118.19   MX
    g_lane[0].u_coef_ram   RM_IHPSG13_1P_64x64_c2_bm_bist    east  top      R0
    u_cand_ram0            RM_IHPSG13_1P_64x64_c2_bm_bist    strip 540.05   R0
    u_cand_ram1            RM_IHPSG13_1P_64x64_c2_bm_bist    strip 425.69   MX
    u_cand_ram2            RM_IHPSG13_1P_64x64_c2_bm_bist    strip 351.33   R0
    u_cand_ram3            RM_IHPSG13_1P_64x64_c2_bm_bist    strip 236.97   MX
    u_owner_ram            RM_IHPSG13_2P_256x32_c2_bm_bist   east  0.00     MX
}

# The strip without rows east of C0 to C3 carries the banks' links
# between B1, BK0, BK1 and B3 at their east ends.
set east_strip 40.32

# Regions in core coordinates (x0 y0 x1 y1), used for density reports,
# spare grids, clock branches and pin edges. The corridor runs between
# the west column and K0 over the core's height, narrowed by the
# candidate banks, and the foot is the rows west of O.
#   region     x0       y0        x1        y1
set regions {
    A1         0.00     802.68    596.48    847.68
    A2         0.00     241.97    596.48    545.12
    A3         0.00     0.00      596.48    113.19
    corridor   596.48   0.00      675.20    971.46
    B1         675.20   609.41    1459.68   902.10
    BK0        675.20   495.05    1459.68   535.05
    BK1        675.20   306.33    1459.68   346.33
    B3         675.20   141.97    1459.68   231.97
    foot       675.20   0.00      756.85    136.97
}

# Ports keep rev A's edges, order and spacing: each edge's pins are
# moved as a whole from rev A's floorplan (FLOW_PINS) by the hook
# pins_moved.tcl, west pins to A2, north pins to the corridor's head,
# east pins to B3 and south pins to the corridor's foot. The moves are
# whole tracks (dx, dy in um, die coordinates).
set pin_moves {
    west   {0.00     -94.50}
    north  {9.60     -53.76}
    east   {-80.64   36.54}
    south  {-103.68  0.00}
}
set pin_sides {
    left     241.97    555.12    {up_valid up_ready up_data[*]}
    top      596.48    675.20    {fib_valid fib_ready fib_data[*]}
    right    141.97    231.97    {match_valid match_ready match_data[*]}
    bottom   596.48    675.20    {clk rst_n ring_clk ring_rst_n ring_in_data[*] ring_in_frame
                                  ring_out_data[*] ring_out_frame scan_en scan_mode scan_in[*] scan_out[*]}
}

# ----------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------

# Wire length alone places the units along the data flow. The placer's
# timing-driven mode moved the sort, the output register and the
# resolver's fibre state across the candidate banks, and its global
# routes overflowed by 2,700 to 4,900 tracks or did not finish, against
# 1,300 to 2,200 without it. Timing keeps setup slack either way. Of
# four starts, the flow's default start is the one whose clock tree has
# no net across a memory.
set timing_driven 0

# A lane along the middle of the corridor's spine is kept free of logic
# in global placement, since the clock trunk, the channels' roots and
# their mouths stand there. Without it the spine filled to 80% and
# legalization pushed eight tree cells beside a memory. A1 holds the
# fibre lists' read registers and is held at 60%, since it filled to
# 84% and more.
set soft_blockages {
    608.00   0.00     624.00    971.46
}
set region_density_limits {A1 60}

# ----------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------

# Reserve of the resolver loop for a later metal-only change, as rev C
# keeps: two spare MUX2 levels with their wires to a group and back,
# and 0.05 ns.
set loop_reserve 1.15

# The tag and entry registers that drive the ownership table's write
# port were placed as wire length alone decides, and the loop kept
# 0.77 to 1.19 ns, so repair times the write port with the reserve
# added to the constraints' 0.215 ns of setup uncertainty.
set loop_repair_uncertainty 1.365

# Sign-off's extraction read the sort's write bus, which runs to all
# four candidate memories, 1% over the capacitance limit that repair had
# met on the flow's estimate, so repair keeps 5% of the limit in hand.
set repair_design_options {-cap_margin 5}

# ----------------------------------------------------------------
# Spares
# ----------------------------------------------------------------

set spare_channels {A1 A2 A3 corridor B1 BK0 BK1 B3 foot}
set spare_flop_leaves design

# A spare flop next to the ring's release synchronizer took its ring_clk
# and the core reset, a crossing that sign-off rejects, so no register
# of a synchronizer lends its clock and reset.
set spare_anchor_skip {u_*_reset.stage* *_sync.*}

# Rev C's clock gates leave whole stretches of A3 and B1 with no
# register on the free-running clock. A spare flop there could join no
# leaf of design registers: 20 in A3 stayed on leaves of their own, and
# others took a register up to 500 um away, whose leaf broke the clock
# slew limit. Only groups within twice the spare reach of such a
# register, the distance over which the tree hangs a spare flop on a
# design leaf, get a flop.
set spare_flop_reach 100.0

# Registers without a reset have their reset pin on a tie cell beside
# them, which a spare flop that copied it would share, so only
# registers with a reset lend theirs. The grid is drawn tighter than
# rev C's, since the spare check found row points at the east end of
# B1 52 um from a group at a pitch of 66 um and 50.1 um at 62 um, after
# legalization had moved the groups there.
set spare_tied_reset_skip 1
set spare_pitch 60.0

# Stage hooks: the pins are moved from rev A's floorplan, the register
# pins that synthesis ties to one cell get tie cells beside them after
# global placement, the clock tree is built as channel branches off a
# corridor trunk, spare groups are
# legalized and held once they are made, and neighbouring tied memory
# pins share their tie cells after the placement's repair and again
# after the last repair on global routes.
set stage_hooks {
    pins            pins_moved.tcl
    place_start     local_ties.tcl
    place_end       local_ties.tcl
    clock_tree      clock_branches.tcl
    spares_placed   spares_fixed.tcl
    place_repaired  shared_ties.tcl
    route_repaired  shared_ties_routed.tcl
}

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

set clock_balance_gates 1
set clock_mouth_inset   15.0
set clock_cells_held    1
set clock_other_options {-apply_ndr none}
set clock_branch_offsets {}
