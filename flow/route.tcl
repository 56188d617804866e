# ----------------------------------------------------------------
# route.tcl: global route, repair, antennas and detailed route
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage cts
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports

# Hold margins as in the clock tree stage: 0.10 ns into the SRAMs
set sdc_hold_uncertainty 0.05
set macro_hold_margin    0.10
set macro_clock_pins {}
foreach master $macro_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        lappend macro_clock_pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && name =~ *CLK"]
    }
}
set macro_hold_uncertainty [expr {$sdc_hold_uncertainty + $macro_hold_margin - $hold_margin}]
set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins

proc report_corners {label} {
    foreach {corner cells memories} $::corners {
        set scene [sta::find_scene $corner]
        puts [format "timing %s, %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $label $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}

# ----------------------------------------------------------------
# Global route
# ----------------------------------------------------------------

run_hook route_start
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The congestion report's name holds for the later incremental routes,
# so the first route's report is kept under a name of its own.
file delete $reports/route_congestion.rpt $reports/route_congestion_global.rpt
set congestion_report $reports/route_congestion.rpt
tee -file $reports/route_global.txt [list global_route -verbose -congestion_report_file $congestion_report]
if {[file exists $congestion_report]} {
    file copy -force $congestion_report $reports/route_congestion_global.rpt
} else {
    close [open $reports/route_congestion_global.rpt w]
}
set channel [open $reports/route_global.txt]
set congestion [read $channel]
close $channel
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $congestion -> overflow]} {
    error "route: no congestion table from the global route"
}
puts "overflow global route: $overflow tracks"

estimate_parasitics -global_routing
refresh_port_delays
report_corners "global route"

# ----------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------

repair_design {*}$repair_design_options
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization $max_utilization
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
connect_supplies

estimate_parasitics -global_routing
report_corners "global route repaired"
run_hook route_repaired

# ----------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------

set antenna_cell   sg13g2_antennanp
set antenna_margin 30

repair_antennas $antenna_cell -ratio_margin $antenna_margin
connect_supplies
check_placement
puts "antennas after global route: [check_antennas -report_file $reports/route_antennas_global.txt]"

# ----------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.txt -verbose 1
connect_supplies
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/route_antennas.txt]
puts "detailed route: $violations violations, $antennas antenna violations"

# An antenna the router could not cure gets a diode and one more pass.
if {$antennas} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    connect_supplies
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/route_drc.txt -verbose 1
    connect_supplies
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $reports/route_antennas.txt]
    puts "detailed route, second pass: $violations violations, $antennas antenna violations"
}

check_placement
report_region_density
save_stage route

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

# Parasitics are extracted only after the checkpoint is written, since
# extraction drops the router's patches. The reports hold the SRAMs to
# the constraints' own hold uncertainty.
extract_corners route
set macro_hold_uncertainty $sdc_hold_uncertainty
refresh_port_delays
report_corners "detailed route"
set timing_report {}
foreach {corner cells memories} $corners {
    lappend timing_report \
        [list report_checks -path_delay max -scenes $corner -group_path_count 5 -format end] \
        [list report_checks -path_delay min -scenes $corner -group_path_count 5 -format end]
}
lappend timing_report \
    [list report_checks -path_delay max -scenes $setup_corner -format full_clock_expanded -fields {fanout capacitance slew}] \
    {report_clock_skew -setup -digits 3} \
    {report_clock_skew -hold -digits 3} \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
    {report_wire_length -summary}
file delete $reports/route_timing.txt
foreach command $timing_report {
    tee -append -file $reports/route_timing.txt $command
}
