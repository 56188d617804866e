# ----------------------------------------------------------------
# floorplan.tcl: outline, memories, rows, tracks and pins
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_timing_libraries
read_verilog $::env(FLOW_NETLIST)
link_design sma
read_constraints

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------

set core_box [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area $core_box

# ----------------------------------------------------------------
# Memories
# ----------------------------------------------------------------

foreach {instance master side y orient} $macro_placement {
    set inst   [find_macro $instance $master]
    set width  [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    if {$side eq "west"} {
        set x $core_x
    } elseif {$side eq "east"} {
        set x [expr {$core_x + $core_width - $width}]
    } else {
        set x [expr {$core_x + $core_width - $east_strip - $width}]
    }
    if {$y eq "top"} {
        set y [expr {$core_y + $core_height - $height}]
    } else {
        set y [expr {$core_y + $y}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-24s %-4s at %9.3f %9.3f" $instance $orient $x $y]
}
check_macros

# ----------------------------------------------------------------
# Rows
# ----------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The east strip beside the memories placed there carries wires only.
if {$east_strip > 0} {
    set strip_x [dbu [expr {$core_x + $core_width - $east_strip}]]
    foreach row [[block] getRows] {
        if {[[$row getBBox] xMin] >= $strip_x} {
            odb::dbRow_destroy $row
        }
    }
}

# ----------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

# Spans are given along the core and moved onto the die's edge. A grade
# that must keep another layout's pins places them by its hook instead.
if {[has_hook pins]} {
    run_hook pins
} else {
    foreach {edge from to patterns} $pin_sides {
        if {$edge in {left right}} {
            set offset $core_y
        } else {
            set offset $core_x
        }
        set names [lmap port [get_ports $patterns] { get_name $port }]
        set_io_pin_constraint -pin_names $names \
            -region $edge:[expr {$offset + $from}]-[expr {$offset + $to}]
    }
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks
}

# ----------------------------------------------------------------
# Die margins
# ----------------------------------------------------------------

# Signal wires stay inside the core. Each margin is closed to the
# layers that run along it, which leaves the pins' own layer open across
# it. Without this the router ran 129 nets along the die margins (run R06).
# The strips keep 0.2 um from the core's sides. At the south and north
# edges, where the edge rails' vias stand, they keep 0.5 um on Metal3
# and 0.75 um on Metal5, the vias' pads and their spacing.
set die_x1 [dbu $die_width]
set die_y1 [dbu $die_height]
set left   [dbu [expr {$core_x - 0.2}]]
set right  [dbu [expr {$core_x + $core_width + 0.2}]]
set margins [list vertical * 0 0 $left $die_y1 vertical * $right 0 $die_x1 $die_y1]
foreach {layer gap} {Metal3 0.5 Metal5 0.75} {
    set south [dbu [expr {$core_y - $gap}]]
    set north [dbu [expr {$core_y + $core_height + $gap}]]
    lappend margins horizontal $layer 0 0 $die_x1 $south horizontal $layer 0 $north $die_x1 $die_y1
}
if {!$close_margins} {
    set margins {}
}
foreach {direction only x0 y0 x1 y1} $margins {
    foreach layer [dict get $margin_layers $direction] {
        if {$only ne "*" && $layer ne $only} continue
        odb::dbObstruction_create [block] [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
    }
}

save_stage floorplan
