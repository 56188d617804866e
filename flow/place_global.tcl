# ----------------------------------------------------------------
# place_global.tcl: global placement and the floorplan's gate
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage power_grid
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------
# Gate
# ----------------------------------------------------------------

# Constraints, memories and supplies are checked before the run, since
# a placement on a broken floorplan is wasted.
check_constraints
check_macros
check_supplies

# ----------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------

# Every switching port gets its own buffer, so that the port's load and
# drive are one known cell and the register behind it can be placed
# freely in its channel. Clock inputs are left to the tree builder.
buffer_ports -inputs -outputs

# Repair may otherwise take an input's buffer out of a path that it
# speeds up, which left ring_rst_n driving its synchronizer directly.
# The scan ports' buffers stay free, because the stitch rewires them.
set port_buffers {}
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [string match scan_* [$bterm getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend port_buffers [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers] kept"

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

# Blockages steer global placement only; they are removed afterwards,
# because legalization would treat them as hard.
set blockages {}
foreach {x0 y0 x1 y1} $soft_blockages {
    set blockage [odb::dbBlockage_create [block] \
        [dbu [expr {$core_x + $x0}]] [dbu [expr {$core_y + $y0}]] \
        [dbu [expr {$core_x + $x1}]] [dbu [expr {$core_y + $y1}]]]
    $blockage setSoft
    lappend blockages $blockage
}

foreach {name limit} $region_density_limits {
    set at [lsearch -exact $regions $name]
    lassign [lrange $regions $at+1 $at+4] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create [block] \
        [dbu [expr {$core_x + $x0}]] [dbu [expr {$core_y + $y0}]] \
        [dbu [expr {$core_x + $x1}]] [dbu [expr {$core_y + $y1}]]]
    $blockage setMaxDensity $limit
    lappend blockages $blockage
}

# A design may steer whole units into channels of its own by the hook
# place_start, whose regions are removed again with the blockages.
run_hook place_start

set options [list -density $place_density -random_seed $place_seed]
if {$timing_driven} {
    lappend options -timing_driven
}
global_placement {*}$options
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
run_hook place_end

report_region_density
save_stage place_global
