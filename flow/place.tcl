# ----------------------------------------------------------------
# place.tcl: repair, legal placement and placement reports
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------

estimate_parasitics -placement
repair_design {*}$repair_design_options
detailed_placement -max_displacement $max_displacement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement -max_displacement $max_displacement
run_hook place_repaired
check_placement -verbose
check_constraints

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

connect_supplies
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_spare_reach

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

estimate_parasitics -placement
report_region_density
set timing_report [list \
    {report_worst_slack -max -digits 3} \
    {report_tns -max -digits 3} \
    {report_worst_slack -min -digits 3} \
    [list report_checks -path_delay max -corner $setup_corner -group_path_count 10 -format summary] \
    [list report_checks -path_delay max -corner $setup_corner -group_path_count 5 -format summary \
        -to [get_pins -hierarchical $loop_endpoints]] \
    [list report_checks -path_delay max -corner $setup_corner -format full_clock_expanded -fields {fanout capacitance slew}]]
set design_report {
    report_design_area
    report_cell_usage
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
foreach {file commands} [list place_timing.txt $timing_report place_design.txt $design_report] {
    file delete $reports/$file
    foreach command $commands {
        tee -append -file $reports/$file $command
    }
}

save_stage place
write_verilog $build_dir/sma_place.v

# Congestion from a trial global route, run after the checkpoint so that
# its routes are not kept.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $reports/place_congestion.txt {global_route -allow_congestion -verbose}
