# ----------------------------------------------------------------
# settings.tcl: layout settings of sma by flow stage
# ----------------------------------------------------------------

set kit_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set thread_count 8

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------

# Technology and cell views are the ones that sign-off reads the layout
# with (the OpenROAD platform's), because the kit's own technology LEF
# names via rules that sign-off's does not have.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef   $platform_dir/lef/sg13g2_tech.lef
set cell_lef   $platform_dir/lef/sg13g2_stdcell.lef
set rc_file    $platform_dir/setRC.tcl
set macro_masters {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

#   corner   standard cells                  memories
set corners {
    slow     sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C
    fast     sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C
}
set setup_corner slow

# Ports that the flow times free of the mode's case analysis, so that
# the shift paths get hold repair and scan_en gets a buffer tree.
set free_ports {scan_en}

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

# Die and core in um, with the core's corner on the site and track
# grids. The outline is fixed at RTL freeze: the core less the memories
# is sized for the routed cell area at 56%, and the die is a 3:2
# rectangle around the core.
set die_width    1570.62
set die_height   1047.08
set core_x       15.36
set core_y       11.34
set site_name    CoreSite
set core_sites   3209
set core_rows    272

set site_width   0.48
set row_height   3.78
set core_width   [expr {$core_sites * $site_width}]
set core_height  [expr {$core_rows * $row_height}]

# Every memory faces its pin edge (south in R0) to a channel. MX turns
# the pins up. x is "west" or "east", flush with that core edge, or
# "strip", flush with the routing strip along the east edge; y is the
# lower edge from the core's south side, or "top" for flush with it.
# Each channel is a whole number of rows (A1 26, A2 28, A3 43, B1 107,
# B2 16, B3 31), and the memories sit so that their halos end just
# short of those rows.
#   instance               master                            x     y        orient
set macro_placement {
    u_fib_list0            RM_IHPSG13_1P_256x48_c2_bm_bist   west  top      R0
    u_fib_list1            RM_IHPSG13_1P_256x48_c2_bm_bist   west  679.78   MX
    u_up_list0             RM_IHPSG13_1P_256x48_c2_bm_bist   west  551.00   R0
    u_up_list1             RM_IHPSG13_1P_256x48_c2_bm_bist   west  313.00   MX
    u_owner_ram            RM_IHPSG13_2P_256x32_c2_bm_bist   west  0.00     MX
    g_lane[0].u_coef_ram   RM_IHPSG13_1P_64x64_c2_bm_bist    east  top      R0
    g_lane[1].u_coef_ram   RM_IHPSG13_1P_64x64_c2_bm_bist    strip 480.04   MX
    u_cand_ram0            RM_IHPSG13_1P_64x64_c2_bm_bist    strip 405.68   R0
    u_cand_ram1            RM_IHPSG13_1P_64x64_c2_bm_bist    strip 268.36   MX
    u_cand_ram2            RM_IHPSG13_1P_64x64_c2_bm_bist    strip 194.00   R0
    u_cand_ram3            RM_IHPSG13_1P_64x64_c2_bm_bist    east  0.00     MX
}
set macro_leaf u_macro

# A strip without rows between the east core edge and K1, C0, C1 and
# C2 carries the candidate memories' buses between B1, B2 and B3, which
# otherwise have only the corridor and the die margin.
set east_strip 31.68

# Rows stay this far from every memory. Half the 10 um gap between
# back-to-back memories is enough to leave no row in it.
set macro_halo   5.0

# Regions in core coordinates (x0 y0 x1 y1), used for density reports,
# spare grids and pin edges.
#   region     x0       y0        x1        y1
set regions {
    A1         0.00     803.56    596.48    904.38
    A2         0.00     436.78    596.48    546.00
    A3         0.00     141.97    596.48    308.00
    corridor   601.48   0.00      755.84    1028.16
    B1         755.84   549.40    1540.32   958.80
    B2         755.84   337.72    1540.32   400.68
    B3         755.84   69.36     1540.32   189.00
    junction   640.00   141.97    755.84    205.00
}

# Ports by edge; the span is in core coordinates along that edge.
#   edge     from      to        ports
set pin_sides {
    left     436.78    546.00    {up_valid up_ready up_data[*]}
    top      601.48    750.84    {fib_valid fib_ready fib_data[*]}
    right    90.00     180.00    {match_valid match_ready match_data[*]}
    bottom   707.83    750.84    {clk rst_n ring_clk ring_rst_n ring_in_data[*] ring_in_frame
                                  ring_out_data[*] ring_out_frame scan_en scan_mode scan_in[*] scan_out[*]}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal4

# Tracks on the cells' grid in both directions
set track_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

# Layers closed in the die margins, by the direction that they run
set close_margins 1
set margin_layers {
    vertical   {Metal2 Metal4}
    horizontal {Metal3 Metal5}
}

# Signals stay at Metal5 and below; TopMetal2 is the chip top's.
set signal_layers    Metal2-Metal5
set clock_layers     Metal2-Metal5
set top_signal_layer Metal5

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

#   plain flop          scan equivalent
set scan_equivalents {
    sg13g2_dfrbp_1      sg13g2_sdfrbp_1
    sg13g2_dfrbp_2      sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1     sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2     sg13g2_sdfrbpq_2
}
# Registers that synthesis already maps to a scan cell (set and clear
# together) keep their cell and get their scan pins rewired.
set scan_ready {sg13g2_sdfbbp_1}

set scan_data_pin   SCD
set scan_enable_pin SCE
set scan_enable_port scan_en

# Chains 0 to 6 shift on clk, chain 7 on ring_clk.
set scan_chains {
    clk      {0 1 2 3 4 5 6}
    ring_clk {7}
}

# First stages of the synchronizers (sma_sync, sma_reset_sync); the
# stitch keeps each next to its second stage.
set sync_first_stage *stage1*

# Chains follow the registers in bands of this height, west to east and
# back, so that neighbours in a chain are neighbours on the die.
set scan_band_height 40.0
set scan_out_buffer  sg13g2_buf_2

# ----------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------

set rail_layer    Metal1
set rail_width    0.44
set strap_layer   TopMetal1
set strap_width   2.20
set strap_pitch   75.60
set strap_offset  13.60

# Memory straps over each macro, across its Metal4 supply pins
set macro_strap_layer  Metal5
set macro_strap_width  2.00
set macro_strap_pitch  12.00
set macro_strap_offset 4.00

# ----------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------

# The channels are sized for about 60% local density. Timing-driven
# placement works here because scan is swapped and stitched by the
# flow's own scripts.
set place_density   0.60
set timing_driven   1
set place_seed      2

# Soft blockages (x0 y0 x1 y1, core coordinates). The corridor's foot,
# 53 um wide between the ownership table and C3, carries the south pins'
# nets and is kept free of cells.
set soft_blockages {
    702.83   0.00     755.84    141.97
}

# Regions held under a lower density (percent) during global placement.
# B2 and B3 carry the candidate memories' wiring along their length. The
# junction, where A3, the corridor and B3 meet above the ownership
# table, carries the resolver's nets to the candidate fetch and the
# output stage, and overflowed when filled like the rest.
set region_density_limits {B2 45 B3 45 junction 40}

# ----------------------------------------------------------------
# Spares
# ----------------------------------------------------------------

set spare_pitch    70.0
set spare_reach    50.0
set spare_gates {
    sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1
    sg13g2_xor2_1  sg13g2_inv_1  sg13g2_buf_1
}
set spare_flop     sg13g2_sdfrbpq_1
set spare_tie_low  {sg13g2_tielo L_LO}
set spare_channels {A1 A2 A3 corridor B1 B2 B3}
# Registers whose clock and reset no spare flop may copy, and the reach
# in um from a group to a register on a free-running clock that its flop
# needs (empty: any)
set spare_anchor_skip {u_*_reset.stage*}
set spare_flop_reach  {}
# Registers whose reset pin is tied lend no clock and reset, when set
set spare_tied_reset_skip 0
set spare_least_share 0.02

# ----------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------

# Repair keeps no margin of its own. The flow times each corner with the
# kit's corner RC and reads the port delays after the tree's parasitics,
# and on the layout of run R07 its slack at sign-off's 20 worst setup
# endpoints was 0.019 to 0.194 ns below sign-off's, and at the 20 worst
# hold endpoints from 0.047 ns below to 0.001 ns above, so the flow is
# the pessimistic one.
set setup_margin    0.0
set hold_margin     0.0
set repair_design_options {}

# The resolver loop ends at the ownership memory's write port; rev B
# needs 1.0 ns of its slack.
set loop_endpoints  {u_owner_ram*/B_*}
set loop_reserve    1.0

# With a setup uncertainty set here, the flow times the loop's end at
# the memory's write clock pin with it, so that repair keeps the reserve
# (empty: the constraints' own).
set loop_clock_pins          {u_owner_ram*/B_CLK}
set loop_repair_uncertainty  {}
set max_utilization 80
set max_displacement 100

# Congestion is judged with the router's own layer adjustments, which
# keep Metal2 free for pin access.
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

# Options of the tree builder beyond the flow's own
set clock_tree_extra_options {}

# ----------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------

# Cell area over the core less the memories. The outline is sized to
# the target at RTL freeze; above target plus tolerance the channels
# are too full to route.
set utilization_target    56.0
set utilization_tolerance 4.0

# ----------------------------------------------------------------
# Trial settings
# ----------------------------------------------------------------

# A speed grade names a file of its own settings, and a trial of the
# floorplan or of a setting a file that sets values anew after it. Each
# runs in a folder of its own.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source $::env(FLOW_GRADE)
}
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} {
    source $::env(FLOW_TRIAL)
}
