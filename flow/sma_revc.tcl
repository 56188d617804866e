# ----------------------------------------------------------------
# sma_revc.tcl: layout settings of rev C
# ----------------------------------------------------------------

# Read after settings.tcl, whose values hold unless set here.

# ----------------------------------------------------------------
# Spares
# ----------------------------------------------------------------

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

lappend regions narrows 601.48 430.00 755.84 620.00
set junction_at [lsearch -exact $regions junction]
set regions [lreplace $regions $junction_at+1 $junction_at+4 601.48 141.97 755.84 260.00]
set region_density_limits {B2 45 B3 45 junction 15 narrows 45}
