# ----------------------------------------------------------------
# power_grid.tcl: rails, TopMetal1 straps and memory straps
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------

# The block's supply pins are its TopMetal1 straps; the chip top joins
# them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer]

# ----------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------

# Metal5 only over the memories, across their Metal4 supply pins, so
# that Metal5 stays free for signals in the channels.
define_pdn_grid -name memories -macro -cells [join $macro_masters |] -voltage_domains CORE
add_pdn_stripe -grid memories -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid memories -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid memories -layers [list $macro_strap_layer $strap_layer]

pdngen

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage power_grid
