# ----------------------------------------------------------------
# revd_slack.tcl: slack of rev D's spare-cell paths at one corner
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
    puts "revd_slack: no corner $corner"
    exit 1
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# ----------------------------------------------------------------
# Pins of the change
# ----------------------------------------------------------------

# The ECO names every net that a spare drives revd_*. Its flops are
# the spare flops whose D input is such a net, and its muxes drive the
# trailer bits.
set flop_inputs {}
set mux_outputs {}
foreach net [get_nets revd_*] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D" && [string match spare_*_flop [get_full_name [get_cells -of_objects $pin]]]} {
            lappend flop_inputs $pin
        }
    }
    if {[string match revd_trailer* [get_full_name $net]]} {
        lappend mux_outputs {*}[get_pins -of_objects $net -filter "direction == output"]
    }
}
if {[llength $flop_inputs] != 10 || [llength $mux_outputs] != 8} {
    puts "revd_slack: [llength $flop_inputs] spare flops and [llength $mux_outputs] trailer muxes found, not 10 and 8"
    exit 1
}

# ----------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------

set failed 0
foreach {kind delay} {setup max hold min} {
    foreach {label option pins} [list "into the spare flops" -to $flop_inputs "through the trailer muxes" -through $mux_outputs] {
        set paths [find_timing_paths $option $pins -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            puts "revd_slack: no $kind path $label"
            exit 1
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        puts [format "revd_slack %s %s %s: %.3f ns, %s to %s" $corner $kind $label $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} {
            set failed 1
        }
    }
}
puts "revd_slack $corner [expr {$failed ? "FAIL" : "PASS"}]"
