# ----------------------------------------------------------------
# sma_160.tcl: layout settings of the 160 MHz grade
# ----------------------------------------------------------------

# Read after settings.tcl, whose values hold unless set here.

# ----------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------

# Reserve of the resolver loop for a later metal-only change: one spare
# MUX2 level, and its wires to a group and back routed along the grid,
# up to one spare pitch each way.
set loop_reserve 0.55

# ----------------------------------------------------------------
# Spares
# ----------------------------------------------------------------

# Legalization moved one of the grade's groups in B2 to 50.2 um from a
# row point at the released pitch of 70 um, so the grid is drawn tighter.
set spare_pitch 66.0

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
# Global placement
# ----------------------------------------------------------------

# The grade's first layout overflowed by 72 tracks, 67 of them in the
# corridor: vertically where U0 and U1 face K1 and C0 across it, and
# horizontally above the ownership table, where the resolver's nets meet
# the south pins and the output stage. The narrows are held at 45%, and
# the junction grows to the corridor's whole width up to 260 um and is
# held at 15%, since with rev A's pins the south pins' and the output
# stage's nets met there again at 25% (120 tracks).
lappend regions narrows 601.48 430.00 755.84 620.00
set junction_at [lsearch -exact $regions junction]
set regions [lreplace $regions $junction_at+1 $junction_at+4 601.48 141.97 755.84 260.00]
set region_density_limits {B2 45 B3 45 junction 15 narrows 45}
