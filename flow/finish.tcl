# ----------------------------------------------------------------
# finish.tcl: fill cells, final database, DEF and netlist
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage route
set ::clock_tree_built 1
read_constraints
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------

# Plain fill cells only, because the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
connect_supplies
check_placement
check_supplies

# ----------------------------------------------------------------
# Final database
# ----------------------------------------------------------------

save_stage final
write_verilog -remove_cells $fill_cells $build_dir/sma_final.v

set cell_count 0
set cell_area  0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_cells} continue
    incr cell_count
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "cells: %d standard cells, %.0f um2, fill and memories left out" $cell_count $cell_area]

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

# Extraction comes after the writes, since it drops the router's patches.
extract_corners final
refresh_port_delays

foreach {corner cells memories} $corners {
    set scene [sta::find_scene $corner]
    puts [format "timing %s, %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" final $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
puts "antenna violations: [check_antennas -report_file $reports/final_antennas.txt]"

set final_report {}
foreach {corner cells memories} $corners {
    lappend final_report \
        [list report_checks -path_delay max -scenes $corner -group_path_count 5 -format end] \
        [list report_checks -path_delay min -scenes $corner -group_path_count 5 -format end]
}
lappend final_report \
    [list report_checks -path_delay max -scenes $setup_corner -format full_clock_expanded -fields {fanout capacitance slew}] \
    {report_clock_skew -setup -digits 3} \
    {report_clock_skew -hold -digits 3} \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
    report_design_area \
    report_cell_usage \
    {report_wire_length -summary}
file delete $reports/final_report.txt
foreach command $final_report {
    tee -append -file $reports/final_report.txt $command
}

# The router's checker on the whole layout, as the sign-off runs it
drt::check_drc -output_file $reports/final_drc.txt
set channel [open $reports/final_drc.txt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "router check: $markers violations"
