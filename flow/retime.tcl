# ----------------------------------------------------------------
# retime.tcl: a routed layout timed at another clk period
# ----------------------------------------------------------------

# Reads RETIME_DEF at the slow corner with sign-off's parasitics
# RETIME_SPEF and the constraints RETIME_SDC, whose clk period the
# caller has changed, and lists every setup endpoint within
# RETIME_WINDOW ns of failing with its startpoint.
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

# Endpoints near or past the edge
report_wns -digits 3
report_tns -digits 3
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $::env(RETIME_WINDOW)]
set failing 0
foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
        incr failing
    }
    puts [format "endpoint %7.3f %s from %s" $slack [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]]
}
puts "retime: [llength $paths] endpoints within $::env(RETIME_WINDOW) ns, $failing failing"
