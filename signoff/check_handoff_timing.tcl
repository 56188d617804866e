# ----------------------------------------------------------------
# check_handoff_timing.tcl: timing views against the routed block
# ----------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set step    $::env(CHECK_STEP)
set corner  $::env(CHECK_CORNER)
set figures $::env(CHECK_FIGURES)
set started [clock milliseconds]

#   corner  standard cells                  memories
set check_corners {
    slow    sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C
    typ     sg13g2_stdcell_typ_1p20V_25C    typ_1p20V_25C
    fast    sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C
}

# A view's figure may differ from the block's by this much (ns). It
# covers the view's table interpolation and the two sessions' delay
# calculation, which stayed within 5 ps on both revisions, and lies
# below the constraints' 50 ps hold uncertainty.
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE)] ? $::env(CHECK_TOLERANCE) : 0.020}]

# Both sides are timed with the mode's derates, which the chip top
# applies to the view as well, and otherwise bare: no uncertainty, no
# driving cell, ports at the clock edge. The outputs keep the
# constraints' 20 fF, so that the view's load tables are read where the
# chip top will read them.
set compare_period 10.0
set output_load    0.020
set derates {}
foreach file [glob [file dirname $::env(CHECK_SDC)]/*.sdc] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_timing_derate\s} $line]} {
            lappend derates [string trim $line]
        }
    }
    close $channel
}
set clock_ports    {clk ring_clk}
set held_ports     {scan_en scan_mode}

# Mode of the constraints, which holds the test pins at its test_value
set channel [open $::env(CHECK_SDC)]
set mode_text [read $channel]
close $channel
if {![regexp {^sma_(\w+)\.sdc$} [file tail $::env(CHECK_SDC)] -> mode]
    || ![regexp -line {^\s*set\s+test_value\s+([01])\s*$} $mode_text -> test_value]} {
    error "check_handoff_timing: $::env(CHECK_SDC) names no mode or sets no test_value"
}
unset mode_text

proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}

# ----------------------------------------------------------------
# Constraints and figures, the same on both sides
# ----------------------------------------------------------------

proc compare_constraints {} {
    foreach clock $::clock_ports {
        create_clock -name $clock -period $::compare_period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    foreach derate $::derates {
        eval $derate
    }

    # Test pins as the mode holds them
    set_case_analysis $::test_value [get_ports $::held_ports]

    # A port is compared against each clock on its own, so paths that
    # start at one clock and end at the other are left out.
    set_false_path -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -from [get_clocks ring_clk] -to [get_clocks clk]

    # Recovery and removal checks of every clock fall into one default
    # group. A group for each capture clock gives a reset that reaches
    # both domains (rst_n in shift) a figure from each.
    foreach clock $::clock_ports {
        group_path -name to_$clock -to [get_clocks $clock]
    }

    # The resets are compared as data inputs, because the views carry
    # their recovery and removal as setup and hold arcs.
    set skipped [concat $::clock_ports $::held_ports]
    set ::data_inputs [lsort [lmap port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $skipped} continue
        set name
    }]]
    set ::data_outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
    foreach clock $::clock_ports {
        set_input_delay  0.0 -clock $clock -add_delay [get_ports $::data_inputs]
        set_output_delay 0.0 -clock $clock -add_delay [get_ports $::data_outputs]
    }
    set_load $::output_load [get_ports $::data_outputs]
}

# {port clock kind} -> ns. setup and hold are the requirements at an
# input (recovery and removal at a reset). late and early are the
# clock-to-output times at an output.
proc port_figures {} {
    set result {}
    foreach name $::data_inputs {
        foreach {side kind} {max setup min hold} {
            foreach path [find_timing_paths -from [get_ports $name] -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1] {
                set clock [get_name [get_property $path endpoint_clock]]
                set slack [get_property $path slack]
                set value [expr {$kind eq "setup" ? $::compare_period - $slack : -$slack}]
                keep_worst result $name $clock $kind $value
            }
        }
    }
    foreach name $::data_outputs {
        foreach {side kind} {max late min early} {
            foreach path [find_timing_paths -to [get_ports $name] -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1] {
                set clock [get_name [get_property $path startpoint_clock]]
                set slack [get_property $path slack]
                set value [expr {$kind eq "late" ? $::compare_period - $slack : $slack}]
                keep_worst result $name $clock $kind $value
            }
        }
    }
    return $result
}

# Requirements and late times keep the largest value, early times the
# smallest.
proc keep_worst {var name clock kind value} {
    upvar 1 $var result
    set key [list $name $clock $kind]
    if {[dict exists $result $key]} {
        set old [dict get $result $key]
        set value [expr {$kind eq "early" ? min($old, $value) : max($old, $value)}]
    }
    dict set result $key $value
}

foreach {name cells memories} $check_corners {
    if {$name eq $corner} {
        set corner_cells    $cells
        set corner_memories $memories
    }
}
if {![info exists corner_cells]} {
    error "check_handoff_timing: no corner $corner"
}
set label "$mode $corner"

# ----------------------------------------------------------------
# Block: the routed netlist with the corner's parasitics
# ----------------------------------------------------------------

if {$step eq "block"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
    read_liberty $kit_dir/sg13g2_stdcell/lib/$corner_cells.lib
    foreach master $macro_masters {
        read_liberty $kit_dir/sg13g2_sram/lib/${master}_$corner_memories.lib
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design sma
    read_spef $::env(CHECK_SPEF)
    compare_constraints

    set result [port_figures]
    if {![dict size $result]} {
        error "block $label: no port paths found"
    }
    set channel [open $figures.new w]
    puts $channel "# block $label, [file tail $::env(CHECK_NETLIST)], [file tail $::env(CHECK_SPEF)]"
    dict for {key value} $result {
        puts $channel [format "%s\t%s\t%s\t%.4f" {*}$key $value]
    }
    close $channel
    file rename -force $figures.new $figures
    puts [format "block %s: %d figures of %d inputs and %d outputs in %.0f s" $label [dict size $result] \
        [llength $data_inputs] [llength $data_outputs] [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# ----------------------------------------------------------------
# Model: the corner's Liberty view as the chip top reads it
# ----------------------------------------------------------------

if {$step eq "model"} {
    set faults {}
    set block {}
    set channel [open $figures]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    if {![regexp {^# block (\w+ \w+),} [lindex $lines 0] -> source] || $source ne $label} {
        error "model $label: $figures does not hold the block's figures of $label"
    }
    foreach line $lines {
        if {[string match "#*" $line]} continue
        if {[llength [split $line \t]] != 4} {
            error "model $label: unread line in $figures: $line"
        }
        lassign [split $line \t] name clock kind value
        dict set block [list $name $clock $kind] $value
    }
    if {![dict size $block]} {
        error "model $label: no figures in $figures"
    }

    # The block alone in a wrapper, with its abstract for the link
    set view $::env(CHECK_LIB)
    read_lef $tech_lef
    read_lef $::env(CHECK_LEF)
    read_liberty $view
    set channel [open $::env(CHECK_NETLIST)]
    set netlist [read $channel]
    close $channel
    set declarations [regexp -all -inline -line \
        {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?[A-Za-z_]\w*\s*;} $netlist]
    unset netlist
    set names [lmap declaration $declarations {
        regexp {([A-Za-z_]\w*)\s*;} $declaration -> name
        set name
    }]
    set wrapper [file rootname $::env(CHECK_RESULT)]_top.v
    set channel [open $wrapper w]
    puts $channel "// generated by signoff/check_handoff_timing.tcl: sma as its timing view"
    puts $channel "module handoff_top ([join $names {, }]);"
    foreach declaration $declarations {
        puts $channel "  [string trim $declaration]"
    }
    puts $channel "  sma u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design handoff_top
    compare_constraints
    set model [port_figures]

    # Every data port has its figures on the block's side
    set present {}
    foreach key [dict keys $block] {
        lassign $key name clock kind
        dict set present [list $name $kind] 1
    }
    foreach {names kinds} [list $data_inputs {setup hold} $data_outputs {late early}] {
        foreach name $names {
            foreach kind $kinds {
                if {![dict exists $present [list $name $kind]]} {
                    fault "$label: the block has no $kind figure at $name"
                }
            }
        }
    }

    # Figure by figure
    set worst {}
    set compared 0
    set channel [open $::env(CHECK_RESULT) w]
    puts $channel "# port\tclock\tkind\tblock\tmodel\tdifference (ns), [file tail $view] against [file tail $figures]"
    foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
        lassign $key name clock kind
        if {![dict exists $model $key]} {
            fault "$label: the view has no $kind figure from $clock at $name"
            continue
        }
        if {![dict exists $block $key]} {
            fault "$label: the view has a $kind figure from $clock at $name, the block none"
            continue
        }
        set difference [expr {[dict get $model $key] - [dict get $block $key]}]
        puts $channel [format "%s\t%s\t%s\t%.4f\t%.4f\t%+.4f" $name $clock $kind \
            [dict get $block $key] [dict get $model $key] $difference]
        incr compared
        if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
            dict set worst $kind [list $difference $name $clock [dict get $block $key]]
        }
        if {abs($difference) > $tolerance} {
            fault [format "%s: %s at %s from %s, view %.3f ns, block %.3f ns (%+.3f)" $label $kind $name $clock \
                [dict get $model $key] [dict get $block $key] $difference]
        }
    }
    close $channel

    foreach kind {setup hold late early} {
        if {![dict exists $worst $kind]} {
            fault "$label: no $kind figures compared"
            continue
        }
        lassign [dict get $worst $kind] difference name clock value
        puts [format "model %s: %-5s worst difference %+.4f ns at %s (%s, block %.3f ns)" \
            $label $kind $difference $name $clock $value]
    }
    puts [format "model %s: %d figures compared within %.3f ns, %d faults, in %.0f s" $label $compared \
        $tolerance [llength $faults] [expr {([clock milliseconds] - $started) / 1000.0}]]
    if {[llength $faults]} {
        puts "check_handoff_timing $label FAIL"
        exit 1
    }
    puts "check_handoff_timing $label PASS"
}
