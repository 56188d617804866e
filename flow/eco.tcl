# ----------------------------------------------------------------
# eco.tcl: incremental change and reroute of the final database
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The change is named by ECO_NAME, and its edits come from the Tcl file
# ECO_SCRIPT. Without a script the stage repairs timing and limits on
# the extracted routes instead. The input database (ECO_INPUT, the final
# one unless set) is only read: the result is written as
# sma_<name>.odb, .def and .v.
set eco_name   $::env(ECO_NAME)
set eco_script [expr {[info exists ::env(ECO_SCRIPT)] ? $::env(ECO_SCRIPT) : ""}]
set eco_input  [expr {[info exists ::env(ECO_INPUT)] && $::env(ECO_INPUT) ne "" ? $::env(ECO_INPUT) : "final"}]
if {$eco_name in {place cts route final} || $eco_name eq $eco_input} {
    error "eco: the name $eco_name would overwrite a stage of the flow"
}

puts "eco $eco_name: input sma_$eco_input.odb"
load_stage $eco_input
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

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc report_corners {label} {
    foreach {corner cells memories} $::corners {
        set scene [sta::find_scene $corner]
        puts [format "timing %s, %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $label $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}

# ----------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------

# Every cell but fill, with its master, place and orientation
proc cell_snapshot {} {
    set cells {}
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::fill_cells} continue
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Every signal net with its sorted pins
proc net_snapshot {} {
    set nets {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Cells added, removed, moved or resized since a snapshot
proc changed_cells {before} {
    set after [cell_snapshot]
    set changed {}
    dict for {name value} $after {
        if {![dict exists $before $name]} {
            dict set changed $name added
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $value 0]} {
            dict set changed $name resized
        } elseif {[lrange [dict get $before $name] 1 end] ne [lrange $value 1 end]} {
            dict set changed $name moved
        }
    }
    foreach name [dict keys $before] {
        if {![dict exists $after $name]} {
            dict set changed $name removed
        }
    }
    return $changed
}

# ----------------------------------------------------------------
# Edits
# ----------------------------------------------------------------

extract_corners ${eco_name}_input
refresh_port_delays
report_corners "before $eco_name"

# Setup slack of the resolver loop at the slow corner
proc report_loop {label} {
    set paths [find_timing_paths -to [get_pins -hierarchical $::loop_endpoints] -path_delay max \
        -group_path_count 1]
    if {![llength $paths]} {
        error "eco: no path to $::loop_endpoints"
    }
    puts [format "eco loop %s: setup slack %.3f ns at %s" $label \
        [get_property [lindex $paths 0] slack] $::setup_corner]
}
report_loop "before $eco_name"
set new_nets {}

set cells_before [cell_snapshot]
set nets_before  [net_snapshot]
set fill_removed 0

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

if {$eco_script ne ""} {
    puts "eco $eco_name: edits from $eco_script"
    source $eco_script
} else {
    puts "eco $eco_name: repair on extracted routes"
    remove_fillers
    set fill_removed 1
    repair_design
    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization $max_utilization
}

# Only new, resized and moved cells are legalized. Every other cell is locked
# in place, so that its wires stay valid.
set changed [changed_cells $cells_before]
if {[dict size [dict filter $changed script {name change} {expr {$change ne "removed"}}]]} {
    if {!$fill_removed} {
        remove_fillers
        set fill_removed 1
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement -max_displacement $max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set changed [changed_cells $cells_before]
}
connect_supplies

# ----------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------

# A net is routed again if its pins changed or a cell on it was added,
# moved or resized.
set nets_after [net_snapshot]
set touched {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
dict for {name change} $changed {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

foreach kind {added removed moved resized} {
    puts [format "eco %s: %d cells %s" $eco_name [llength [dict keys [dict filter $changed value $kind]]] $kind]
}
puts "eco $eco_name: [dict size $touched] nets routed again"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/${eco_name}_drc.txt -verbose 1
connect_supplies
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/${eco_name}_antennas.txt]
puts "eco $eco_name: detailed route left $violations violations, $antennas antenna violations"

if {$fill_removed} {
    filler_placement $fill_cells
    connect_supplies
}
check_placement
check_supplies

# ----------------------------------------------------------------
# Writes
# ----------------------------------------------------------------

write_db  $build_dir/sma_$eco_name.odb
write_def $build_dir/sma_$eco_name.def
write_verilog -remove_cells $fill_cells $build_dir/sma_$eco_name.v
puts [format "stage %s: %.1f s" $eco_name [expr {([clock milliseconds] - $stage_start) / 1000.0}]]

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

extract_corners $eco_name
set macro_hold_uncertainty $sdc_hold_uncertainty
refresh_port_delays
report_corners "after $eco_name"
report_loop "after $eco_name"

# Length of every net that the change made
foreach net $new_nets {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
    puts [format "eco wire %-16s %8.1f um, %d pins" [$net getName] $length [llength [$net getITerms]]]
}

set eco_report {}
foreach {corner cells memories} $corners {
    lappend eco_report \
        [list report_checks -path_delay max -scenes $corner -group_path_count 5 -format end] \
        [list report_checks -path_delay min -scenes $corner -group_path_count 5 -format end]
}
lappend eco_report \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
    report_design_area
file delete $reports/${eco_name}_report.txt
foreach command $eco_report {
    tee -append -file $reports/${eco_name}_report.txt $command
}
set changes [open $reports/${eco_name}_changes.txt w]
dict for {name change} $changed {
    puts $changes "$change\t$name"
}
close $changes
