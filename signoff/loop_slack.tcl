# ----------------------------------------------------------------
# loop_slack.tcl: setup slack of the resolver's ownership loop
# ----------------------------------------------------------------

# Reads the layout named by CHECK_DEF at the slow corner, with the
# constraints CHECK_SDC and the parasitics CHECK_SPEF, and holds the
# worst setup slack into the ownership memory's write port to the
# reserve of the settings (loop_reserve). The derates and uncertainty are the constraints' own.
source [file join [file dirname [info script]] .. flow settings.tcl]

set reserve_ns $loop_reserve

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)

foreach {name cells memories} $corners {
    if {$name eq $setup_corner} {
        read_liberty $kit_dir/sg13g2_stdcell/lib/$cells.lib
        foreach master $macro_masters {
            read_liberty $kit_dir/sg13g2_sram/lib/${master}_$memories.lib
        }
    }
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# Loop endpoints
set endpoints [get_pins -hierarchical $loop_endpoints]
if {![llength $endpoints]} {
    puts "loop_slack: no pin matches $loop_endpoints"
    puts "loop_slack FAIL"
    exit 1
}
set paths [find_timing_paths -to $endpoints -path_delay max -group_path_count 1]
if {![llength $paths]} {
    puts "loop_slack: no timed path ends at $loop_endpoints"
    puts "loop_slack FAIL"
    exit 1
}

set path  [lindex $paths 0]
set slack [get_property $path slack]
puts [format "loop_slack: %d endpoints, worst %.3f ns at %s from %s (reserve %.2f ns)" \
    [llength $endpoints] $slack [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] $reserve_ns]
report_checks -to $endpoints -path_delay max -format full -digits 3

if {$slack < $reserve_ns} {
    puts "loop_slack FAIL"
    exit 1
}
puts "loop_slack PASS"
