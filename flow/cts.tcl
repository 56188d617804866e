# ----------------------------------------------------------------
# cts.tcl: clock trees, then setup and hold repair
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------

# The SRAM clock pins are balanced with the registers, not skewed. Their
# read data is captured by a register with no logic in front, which
# leaves 0.6 ns or more of setup slack at the slow corner when balanced,
# and an earlier SRAM clock would only move slack from the read path to
# the address and data inputs. Hold into the SRAMs is repaired with the
# larger margin set below.
#
# Liberty's fanout limit of 8 binds the leaves. Options of the tree
# builder beyond OpenROAD's come from FLOW_CTS_OPTIONS, where the make
# include bounds the skew, because the port budgets count from the mean
# clock arrival.
set clock_cluster_size 8
set clock_tree_options [list -sink_clustering_size $clock_cluster_size]
if {[info exists ::env(FLOW_CTS_OPTIONS)]} {
    lappend clock_tree_options {*}$::env(FLOW_CTS_OPTIONS)
}
lappend clock_tree_options {*}$clock_tree_extra_options

estimate_parasitics -placement
if {[has_hook clock_tree]} {
    run_hook clock_tree
} else {
    clock_tree_synthesis {*}$clock_tree_options
}
report_cts -out_file $reports/cts_tree.txt

# A clock of ten registers or fewer can be left without a tree, so that
# its port drives the registers itself. Such loads get buffers of their
# own, at most a cluster each, which the sign-off takes for a tree.
set clock_port_buffer sg13g2_buf_8
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[[block] findBTerm [get_name $port]] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {![llength $loads]} continue
        puts "clock [get_name $clock]: [llength $loads] loads on the port's net, buffered by hand"
        for {set first 0} {$first < [llength $loads]} {incr first $clock_cluster_size} {
            set group [lrange $loads $first [expr {$first + $clock_cluster_size - 1}]]
            insert_buffer -load_pins $group -buffer_cell $clock_port_buffer \
                -buffer_name [get_name $clock]_root -net_name [get_name $clock]_root
        }
    }
}
connect_supplies

# ----------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the constraints
# find again once the tree is built.
set ::clock_tree_built 1
read_constraints
check_constraints

# Hold into the SRAMs gets 0.10 ns in hand, elsewhere the stage's hold
# margin. The SRAM clock pins carry the difference as extra hold
# uncertainty, on top of the constraints' 0.05 ns, for this session only.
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

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------

# Slew, capacitance and fanout, including the scan enable's buffer tree
estimate_parasitics -placement
refresh_port_delays
repair_design
detailed_placement -max_displacement $max_displacement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement -max_displacement $max_displacement
run_hook cts_repaired
check_placement -verbose
connect_supplies
check_supplies

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

# The reports hold the SRAMs to the constraints' own hold uncertainty.
set macro_hold_uncertainty $sdc_hold_uncertainty
set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins
estimate_parasitics -placement
refresh_port_delays
set timing_report {}
foreach {corner cells memories} $corners {
    lappend timing_report \
        [list report_checks -path_delay max -scenes $corner -group_path_count 5 -format end] \
        [list report_checks -path_delay min -scenes $corner -group_path_count 5 -format end]
}
lappend timing_report \
    [list report_checks -path_delay max -scenes $setup_corner -format full_clock_expanded -fields {fanout capacitance slew}] \
    {report_clock_skew -setup -digits 3} \
    {report_clock_skew -hold -digits 3}
set design_report {
    report_design_area
    report_cell_usage
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
foreach {file commands} [list cts_timing.txt $timing_report cts_design.txt $design_report] {
    file delete $reports/$file
    foreach command $commands {
        tee -append -file $reports/$file $command
    }
}
foreach {corner cells memories} $corners {
    set scene [sta::find_scene $corner]
    puts [format "timing %s, %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" cts $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

# The scan enable's tree: buffers and inverters behind the port, and the
# largest fanout of its nets
set nets [list [[[block] findBTerm $scan_enable_port] getNet]]
set repeaters 0
set widest 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set widest [expr {max($widest, [llength [$net getITerms]] - ([llength [$net getBTerms]] ? 0 : 1))}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        incr repeaters
        set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        if {$output ne "NULL"} {
            lappend nets $output
        }
    }
}
puts "scan enable: $repeaters buffers and inverters, largest fanout $widest"

save_stage cts
