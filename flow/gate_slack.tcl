# ----------------------------------------------------------------
# gate_slack.tcl: setup slack at the clock gates' enables
# ----------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(RETIME_DEF)

foreach {name cells memories} $corners {
    if {$name eq $setup_corner} {
        read_liberty $kit_dir/sg13g2_stdcell/lib/$cells.lib
        foreach master $macro_masters {
            read_liberty $kit_dir/sg13g2_sram/lib/${master}_$memories.lib
        }
    }
}

set ::clock_tree_built 1
read_sdc $::env(RETIME_SDC)
read_spef $::env(RETIME_SPEF)

# Enable pins of every clock gate
set enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] {
    lappend enables [get_pins -of_objects $gate -filter "name == GATE"]
}
if {![llength $enables]} {
    puts "gate_slack: no clock gate found"
    exit 1
}

set paths [find_timing_paths -to $enables -path_delay max -group_path_count [llength $enables] \
               -endpoint_path_count 1]
if {[llength $paths] != [llength $enables]} {
    puts "gate_slack: [llength $paths] timed paths for [llength $enables] gates"
    exit 1
}
foreach path [lrange $paths 0 4] {
    puts [format "gate %.3f ns at %s from %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
puts [format "gates: %d enables timed, worst setup slack %.3f ns" [llength $enables] \
    [get_property [lindex $paths 0] slack]]
