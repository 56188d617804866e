# ----------------------------------------------------------------
# global_route.tcl: trial global route of a placed or clocked layout
# ----------------------------------------------------------------

# Judges a floorplan before detailed routing: the route stage's global
# route alone, on the database named by TRIAL_STAGE, with its congestion
# report and the overflow by layer.
source [file join [file dirname [info script]] .. flow common.tcl]

load_stage $::env(TRIAL_STAGE)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists route_region_adjustments]} {
    foreach {x0 y0 x1 y1 layer adjustment} $route_region_adjustments {
        set_global_routing_region_adjustment [list [expr {$core_x + $x0}] [expr {$core_y + $y0}] \
            [expr {$core_x + $x1}] [expr {$core_y + $y1}]] -layer $layer -adjustment $adjustment
    }
}

set reports $build_dir/trial
file mkdir $reports
file delete $reports/congestion.rpt
tee -file $reports/global_route.txt \
    [list global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt]
report_region_density
