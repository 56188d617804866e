# ----------------------------------------------------------------
# port_slack.tcl: setup slack of each port group on a routed layout
# ----------------------------------------------------------------

# Reads RETIME_DEF at the slow corner with the parasitics RETIME_SPEF
# and the constraints RETIME_SDC, and gives the worst setup path from
# each input group and to each output group of the clk ports.
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(RETIME_DEF)

foreach {corner cells memories} $corners {
    if {$corner ne $setup_corner} continue
    read_liberty $kit_dir/sg13g2_stdcell/lib/$cells.lib
    foreach master $macro_masters {
        read_liberty $kit_dir/sg13g2_sram/lib/${master}_$memories.lib
    }
}

set ::clock_tree_built 1
read_sdc $::env(RETIME_SDC)
read_spef $::env(RETIME_SPEF)

proc report_group {label direction ports} {
    set path [find_timing_paths $direction [get_ports $ports] -path_delay max -group_path_count 1]
    if {![llength $path]} {
        puts "port $label: no timed path"
        exit 1
    }
    puts [format "port %-10s slack %6.3f ns from %s to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_group west_in   -from {up_valid up_data*}
report_group north_in  -from {fib_valid fib_data*}
report_group east_in   -from {match_ready}
report_group west_out  -to   {up_ready}
report_group north_out -to   {fib_ready}
report_group east_out  -to   {match_valid match_data*}
