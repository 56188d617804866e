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
    } else {
        set x [expr {$core_x + $core_width - $width}]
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

# Spans are given along the core and moved onto the die's edge.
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

save_stage floorplan
