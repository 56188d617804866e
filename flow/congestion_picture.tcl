# ----------------------------------------------------------------
# congestion_picture.tcl: global-route congestion map of a layout
# ----------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Routing as the route stage sets it
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# The memories show as full, because they block Metal1 to Metal4.
save_image -width 600 \
    -display_option {"Heat Maps/Routing Congestion" true} \
    -display_option {"Layers/Metal1" false} \
    $::env(PICTURE_PNG)
