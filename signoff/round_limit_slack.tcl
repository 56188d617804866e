# ----------------------------------------------------------------
# round_limit_slack.tcl: slack of the round limit's spare paths
# ----------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CHECK_CORNER)
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set found 0
foreach {name cells memories} $corners {
    if {$name eq $corner} {
        read_liberty $kit_dir/sg13g2_stdcell/lib/$cells.lib
        foreach master $macro_masters {
            read_liberty $kit_dir/sg13g2_sram/lib/${master}_$memories.lib
        }
        set found 1
    }
}
if {!$found} {
    puts "round_limit_slack: no corner $corner"
    exit 1
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# ----------------------------------------------------------------
# Pins of the change
# ----------------------------------------------------------------

# The ECO names every net that a spare drives round_limit_*. Its flops
# are the spare flops whose D input is such a net. The trailer select
# drives bit 10 of the skid registers, the read select drives STATUS
# bit 6's read register, and the crossing's buffers carry the flag to
# the register unit.
set flop_inputs {}
set trailer_outputs {}
set read_outputs {}
set crossing_outputs {}
foreach net [get_nets round_limit_*] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D" && [string match spare_*_flop [get_full_name [get_cells -of_objects $pin]]]} {
            lappend flop_inputs $pin
        }
    }
    switch -glob -- [get_full_name $net] {
        round_limit_trailer10* { lappend trailer_outputs {*}[get_pins -of_objects $net -filter "direction == output"] }
        round_limit_read6      { lappend read_outputs {*}[get_pins -of_objects $net -filter "direction == output"] }
        round_limit_flag_*     { lappend crossing_outputs {*}[get_pins -of_objects $net -filter "direction == output"] }
    }
}
if {[llength $flop_inputs] != 2 || [llength $trailer_outputs] < 1 || [llength $read_outputs] != 1
        || [llength $crossing_outputs] < 1} {
    puts "round_limit_slack: [llength $flop_inputs] spare flops, [llength $trailer_outputs] trailer selects,\
        [llength $read_outputs] read selects and [llength $crossing_outputs] crossing buffers found,\
        not 2, 1 or more, 1 and 1 or more"
    exit 1
}

# ----------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------

set failed 0
foreach {kind delay} {setup max hold min} {
    foreach {label option pins} [list "into the spare flops" -to $flop_inputs "through the trailer select" -through $trailer_outputs \
                                     "through the read select" -through $read_outputs \
                                     "through the crossing" -through $crossing_outputs] {
        set paths [find_timing_paths $option $pins -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            puts "round_limit_slack: no $kind path $label"
            exit 1
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        puts [format "round_limit_slack %s %s %s: %.3f ns, %s to %s" $corner $kind $label $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} {
            set failed 1
        }
    }
}
puts "round_limit_slack $corner [expr {$failed ? "FAIL" : "PASS"}]"
