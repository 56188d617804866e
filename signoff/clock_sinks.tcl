# ----------------------------------------------------------------
# clock_sinks.tcl: clk arrival, tree path and place per sink
# ----------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner      $::env(CLOCK_CORNER)
set layout_file $::env(CLOCK_DEF)
set sdc_file    $::env(CLOCK_SDC)
set out_dir     $::env(CLOCK_OUT)
set clock_name  clk
file mkdir $out_dir

# ----------------------------------------------------------------
# Layout, libraries and parasitics
# ----------------------------------------------------------------

#   corner  standard cells                  memories         volts
set session_corners {
    slow    sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C  1.08
    typ     sg13g2_stdcell_typ_1p20V_25C    typ_1p20V_25C    1.20
    fast    sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C  1.32
}
set cell_library ""
foreach {name cells memories volts} $session_corners {
    if {$name eq $corner} {
        set cell_library   $cells
        set memory_library $memories
        set supply         $volts
    }
}
if {$cell_library eq ""} {
    error "clock_sinks: no corner $corner"
}

# Sign-off names its SPEF after the cell library's conditions.
set spef_file $::env(CLOCK_PARASITICS)/[regsub {^sg13g2_stdcell_} $cell_library ""].spef
if {![file exists $spef_file]} {
    error "clock_sinks: no parasitics $spef_file"
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $layout_file
read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_library.lib
foreach master $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$memory_library.lib
}

# Port delays count from the mean clock arrival, so the constraints are
# read again once the parasitics are in.
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file
read_sdc $sdc_file
puts "clock_sinks: $layout_file, corner $corner, parasitics $spef_file"

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------
# Regions
# ----------------------------------------------------------------

# Core coordinates in um of a point in database units
proc core_point {x y} {
    list [expr {$x / $::micron - $::core_x}] [expr {$y / $::micron - $::core_y}]
}

# The east strip has no rows. Its box runs along the memories placed
# against it, in core coordinates like the regions.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set memories [string map {\\ {}} [$inst getName]] $inst
    }
}
set strip_low  Inf
set strip_high -Inf
foreach {instance master side y orient} $macro_placement {
    if {$side ne "strip"} continue
    set box [[dict get $memories $instance.$macro_leaf] getBBox]
    set strip_low  [expr {min($strip_low, [$box yMin] / $micron - $core_y)}]
    set strip_high [expr {max($strip_high, [$box yMax] / $micron - $core_y)}]
}

# The junction lies inside the corridor, so it is looked up first. The
# channels' rows run on beside the strip, so the strip comes last.
set region_boxes {}
foreach pass {inner outer} {
    foreach {name x0 y0 x1 y1} $regions {
        if {($name eq "junction") == ($pass eq "inner")} {
            lappend region_boxes $name $x0 $y0 $x1 $y1
        }
    }
}
lappend region_boxes strip [expr {$core_width - $east_strip}] $strip_low $core_width $strip_high

set memory_file [open $out_dir/memories.tsv w]
puts $memory_file [join {instance x0_um y0_um x1_um y1_um} \t]
dict for {name inst} $memories {
    set box [$inst getBBox]
    set corners [concat [core_point [$box xMin] [$box yMin]] [core_point [$box xMax] [$box yMax]]]
    puts $memory_file [join [list $name {*}[lmap value $corners { format %.2f $value }]] \t]
}
close $memory_file

proc region_of {x y} {
    foreach {name x0 y0 x1 y1} $::region_boxes {
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $name
        }
    }
    return other
}

# ----------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------

# Arrivals of the tree are read as built, without the derates of the
# constraints, as the skew check reads them.
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind 1.0
    set_timing_derate -late $kind 1.0
}

proc tree_cell_input {master} {
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        return A
    }
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
        return CLK
    }
    return ""
}

proc ref_name {inst} {
    get_property $inst ref_name
}

# Arrival in ns of one edge at a pin
proc arrival {pin edge} {
    get_property $pin arrival_max_$edge
}

# Routed length in um of a net's centre lines
proc routed_length {net} {
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set previous {}
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set previous {}
        } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        }
    }
    return [expr {$length / $::micron}]
}

# Load of a net in fF, pins and wire, at this corner
proc net_load {net} {
    expr {1e15 * [$net capacitance [sta::cmd_scene] max]}
}

proc net_pins {net} {
    set pins {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        lappend pins [$iterator next]
    }
    $iterator finish
    return $pins
}

# Half perimeter in um of the box around a net's pins
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach pin [net_pins $net] {
        if {[$pin is_top_level_port]} continue
        lassign [pin_point $pin] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc fanout {net} {
    llength [lmap pin [net_pins $net] { if {[$pin is_driver]} continue; set pin }]
}

proc centre {inst} {
    set box [[sta::sta_to_db_inst $inst] getBBox]
    core_point [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc pin_point {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        return [centre [$pin instance]]
    }
    core_point $x $y
}

# A sink's path from the port as a list of {cell output edge}, root
# first. The edge is the one that reaches the sink as a rising edge.
proc tree_path {pin} {
    set path {}
    set edge rise
    set net [$pin net]
    while {$net ne "NULL" && [llength $path] < 64} {
        set driver NULL
        foreach other [net_pins $net] {
            if {[$other is_top_level_port]} {
                if {[get_full_name $other] eq $::clock_name} {
                    return [lreverse $path]
                }
            } elseif {[$other is_driver]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} break
        set inst   [$driver instance]
        set master [ref_name $inst]
        set input  [tree_cell_input $master]
        if {$input eq ""} break
        lappend path [list $inst $driver $edge]
        if {[regexp {^sg13g2_inv_} $master]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set net [[$inst find_pin $input] net]
    }
    return {}
}

proc sink_kind {inst} {
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        return sram
    }
    if {[string match spare_*_flop [get_full_name $inst]]} {
        return spare
    }
    return register
}

# ----------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------

set sinks {}
set lost 0
foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
    set path [tree_path $pin]
    if {![llength $path]} {
        incr lost
        continue
    }
    lappend sinks [list $pin $path]
}
if {$lost} {
    error "clock_sinks: $lost clock pins of $clock_name not traced back to its port"
}

# Sinks below every tree cell by kind: design registers, spare flops
# and SRAM clock pins
set below {}
foreach sink $sinks {
    lassign $sink pin path
    set kind [sink_kind [$pin instance]]
    foreach step $path {
        dict update below [get_full_name [lindex $step 0]] counts {
            dict incr counts $kind
        }
    }
}

proc count_below {name kind} {
    if {![dict exists $::below $name $kind]} {
        return 0
    }
    dict get $::below $name $kind
}

# ----------------------------------------------------------------
# Tree cells
# ----------------------------------------------------------------

set tree_file [open $out_dir/tree.tsv w]
puts $tree_file [join {cell master level x_um y_um region arrival_ns stage_ns fanout load_ff length_um span_um
    registers spares srams parent} \t]
set written {}
foreach sink $sinks {
    lassign $sink pin path
    set level 0
    set previous_arrival 0.0
    set parent port
    foreach step $path {
        lassign $step inst driver edge
        incr level
        set name [get_full_name $inst]
        set here [arrival $driver $edge]
        if {![dict exists $written $name]} {
            dict set written $name 1
            set net [$driver net]
            lassign [centre $inst] x y
            puts $tree_file [join [list $name [ref_name $inst] $level \
                [format %.2f $x] [format %.2f $y] [region_of $x $y] \
                [format %.4f $here] [format %.4f [expr {$here - $previous_arrival}]] \
                [fanout $net] [format %.2f [net_load $net]] [format %.1f [routed_length $net]] [format %.1f [pin_span $net]] \
                [count_below $name register] [count_below $name spare] [count_below $name sram] $parent] \t]
        }
        set previous_arrival $here
        set parent $name
    }
}
close $tree_file
puts "clock_sinks: [dict size $written] tree cells of $clock_name"

# ----------------------------------------------------------------
# Sink table
# ----------------------------------------------------------------

set sink_file [open $out_dir/sinks.tsv w]
puts $sink_file [join {pin kind master x_um y_um region arrival_ns levels root gate leaf leaf_master
    leaf_x_um leaf_y_um leaf_region leaf_fanout leaf_registers leaf_spares leaf_load_ff leaf_length_um
    leaf_distance_um leaf_cell_ns leaf_wire_ns path} \t]
set leaf_nets {}
foreach sink $sinks {
    lassign $sink pin path
    set inst [$pin instance]
    lassign [pin_point $pin] x y
    set sink_arrival [arrival $pin rise]

    # Gate on the path and each stage's output arrival
    set gate -
    set stages {}
    foreach step $path {
        lassign $step cell driver edge
        if {[regexp {lgcp} [ref_name $cell]]} {
            set gate [get_full_name $cell]
        }
        lappend stages [format %s:%.4f [get_full_name $cell] [arrival $driver $edge]]
    }

    # Leaf cell, its net and the wire to this sink
    lassign [lindex $path end] leaf leaf_driver leaf_edge
    set leaf_name [get_full_name $leaf]
    lassign [pin_point $leaf_driver] leaf_x leaf_y
    set leaf_arrival [arrival $leaf_driver $leaf_edge]
    set leaf_cell $leaf_arrival
    if {[llength $path] > 1} {
        lassign [lindex $path end-1] above above_driver above_edge
        set leaf_cell [expr {$leaf_arrival - [arrival $above_driver $above_edge]}]
    }
    if {![dict exists $leaf_nets $leaf_name]} {
        set net [$leaf_driver net]
        dict set leaf_nets $leaf_name [list [fanout $net] [net_load $net] [routed_length $net]]
    }
    lassign [dict get $leaf_nets $leaf_name] leaf_fanout leaf_load leaf_length

    puts $sink_file [join [list [get_full_name $pin] [sink_kind $inst] [ref_name $inst] \
        [format %.2f $x] [format %.2f $y] [region_of $x $y] [format %.4f $sink_arrival] [llength $path] \
        [get_full_name [lindex $path 0 0]] $gate $leaf_name [ref_name $leaf] \
        [format %.2f $leaf_x] [format %.2f $leaf_y] [region_of $leaf_x $leaf_y] $leaf_fanout \
        [count_below $leaf_name register] [count_below $leaf_name spare] \
        [format %.2f $leaf_load] [format %.1f $leaf_length] \
        [format %.1f [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]] \
        [format %.4f $leaf_cell] [format %.4f [expr {$sink_arrival - $leaf_arrival}]] [join $stages " "]] \t]
}
close $sink_file
puts "clock_sinks: [llength $sinks] sinks of $clock_name"

# ----------------------------------------------------------------
# Timed paths
# ----------------------------------------------------------------

# The constraints' derates are set again, so that paths are timed as
# sign-off times them. The reports keep the clock paths expanded, and
# the summary reads the launch and capture arrivals from them.
read_sdc $sdc_file

if {$corner ne "typ"} {
    set path_count 10
    foreach {check delay} {hold min setup max} {
        report_checks -path_delay $delay -path_group $clock_name -group_path_count $path_count \
            -format full_clock_expanded -digits 4 > $out_dir/worst_$check.rpt
    }

    # ----------------------------------------------------------------
    # Register pairs by clock arrival difference
    # ----------------------------------------------------------------

    # Every register pair with a path between them, found from the
    # capturing register's data pins back to the launching clock pins.
    # The difference is the capture's arrival less the launch's, as built.
    set clock_pins {}
    foreach sink $sinks {
        dict set clock_pins [get_full_name [lindex $sink 0]] [arrival [lindex $sink 0] rise]
    }
    set pairs {}
    foreach sink $sinks {
        set capture_pin  [lindex $sink 0]
        set capture_name [get_full_name $capture_pin]
        set data_pins {}
        foreach pin [get_pins -of_objects [$capture_pin instance] -filter "direction == input"] {
            if {![dict exists $clock_pins [get_full_name $pin]]} {
                lappend data_pins $pin
            }
        }
        if {![llength $data_pins]} continue
        foreach start [sta::find_fanin_pins $data_pins 1 1 0 0 0 0] {
            set launch_name [get_full_name $start]
            if {![dict exists $clock_pins $launch_name] || $launch_name eq $capture_name} continue
            dict set pairs [list $launch_name $capture_name] \
                [expr {[dict get $clock_pins $capture_name] - [dict get $clock_pins $launch_name]}]
        }
    }
    puts "clock_sinks: [dict size $pairs] register pairs of $clock_name with a path"

    set pair_file [open $out_dir/pairs.tsv w]
    puts $pair_file [join {launch capture difference_ns} \t]
    dict for {pair difference} $pairs {
        puts $pair_file [join [list {*}$pair [format %.4f $difference]] \t]
    }
    close $pair_file

    # The pairs that the skew hurts most: a late capture costs hold, a
    # late launch costs setup. Pairs chosen by another corner's run are
    # timed as well, so that both corners report the same pairs.
    set ranked [lsort -real -index 1 [lmap {pair difference} $pairs { list $pair $difference }]]
    set chosen {}
    foreach item [lrange [lreverse $ranked] 0 [expr {$path_count - 1}]] {
        lappend chosen [list hold {*}$item]
    }
    foreach item [lrange $ranked 0 [expr {$path_count - 1}]] {
        lappend chosen [list setup {*}$item]
    }
    if {[info exists ::env(CLOCK_PAIRS)] && $::env(CLOCK_PAIRS) ne ""} {
        set channel [open $::env(CLOCK_PAIRS)]
        gets $channel
        while {[gets $channel line] >= 0} {
            lassign [split $line \t] hurt launch capture
            set pair [list $launch $capture]
            if {[lsearch -exact -index 1 $chosen $pair] < 0 && [dict exists $pairs $pair]} {
                lappend chosen [list $hurt $pair [dict get $pairs $pair]]
            }
        }
        close $channel
    }

    set chosen_file [open $out_dir/pairs_chosen.tsv w]
    puts $chosen_file [join {hurt launch capture difference_ns} \t]
    file delete $out_dir/pairs_hold.rpt $out_dir/pairs_setup.rpt
    foreach item $chosen {
        lassign $item hurt pair difference
        lassign $pair launch capture
        puts $chosen_file [join [list $hurt $launch $capture [format %.4f $difference]] \t]
        set from [sta::find_pin $launch]
        set to   [[sta::find_pin $capture] instance]
        foreach {check delay} {hold min setup max} {
            report_checks -from $from -to $to -path_delay $delay \
                -format full_clock_expanded -digits 4 >> $out_dir/pairs_$check.rpt
        }
    }
    close $chosen_file
}

# ----------------------------------------------------------------
# Clock power of the spare-only leaves
# ----------------------------------------------------------------

# The design's groups are reported with the default activity, which the
# constraints leave as it is.
if {$corner eq "typ"} {
    report_power -digits 5 > $out_dir/power.rpt

    # Power by group in mW: internal, switching, leakage, total
    set design [sta::design_power [sta::cmd_scene]]
    set groups {total sequential combinational clock macro pad}
    set power_file [open $out_dir/power.tsv w]
    puts $power_file [join {item group count internal_mw switching_mw leakage_mw total_mw load_ff} \t]
    foreach group $groups {
        set first [expr {4 * [lsearch -exact $groups $group]}]
        set values [lrange $design $first [expr {$first + 3}]]
        puts $power_file [join [list $group group - {*}[lmap value $values { format %.5f [expr {1e3 * $value}] }] -] \t]
    }

    # Spare flops hold a constant in func mode (data tied low, scan enable
    # held at 0), so only their clock pins switch. Their other pins are
    # set still, because the default activity would toggle them.
    set spare_pins {}
    set spare_flops {}
    foreach sink $sinks {
        set clock_pin [lindex $sink 0]
        set inst [$clock_pin instance]
        if {[sink_kind $inst] ne "spare"} continue
        lappend spare_flops $inst
        foreach pin [get_pins -of_objects $inst] {
            if {[get_full_name $pin] ne [get_full_name $clock_pin]} {
                lappend spare_pins $pin
            }
        }
    }
    set_power_activity -pins $spare_pins -activity 0 -duty 0

    # Leaves that drive only spare flops
    set leaf_cells {}
    foreach sink $sinks {
        lassign $sink pin path
        set name [get_full_name [lindex $path end 0]]
        if {[count_below $name register] == 0 && [count_below $name sram] == 0} {
            dict set leaf_cells $name [lrange [lindex $path end] 0 1]
        }
    }

    proc power_row {item group instances load} {
        set sums {0.0 0.0 0.0 0.0}
        foreach inst $instances {
            set values [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 3]
            set sums [lmap sum $sums value $values { expr {$sum + $value} }]
        }
        join [list $item $group [llength $instances] {*}[lmap sum $sums { format %.5f [expr {1e3 * $sum}] }] \
            [format %.2f $load]] \t
    }

    set leaf_load 0.0
    set leaf_flops {}
    dict for {name leaf} $leaf_cells {
        set net [[lindex $leaf 1] net]
        set leaf_load [expr {$leaf_load + [net_load $net]}]
        foreach pin [net_pins $net] {
            if {![$pin is_driver]} {
                lappend leaf_flops [$pin instance]
            }
        }
    }
    puts $power_file [power_row spare_only_leaves clock [lmap leaf [dict values $leaf_cells] { lindex $leaf 0 }] $leaf_load]
    puts $power_file [power_row spare_flops_on_them sequential $leaf_flops 0.0]
    puts $power_file [power_row all_spare_flops sequential $spare_flops 0.0]

    # Switching power of the leaf nets from their load alone, C*V^2*f
    set frequency [expr {1e9 / [get_property [get_clocks $clock_name] period]}]
    set switching [expr {1e3 * $leaf_load * 1e-15 * $supply * $supply * $frequency}]
    puts $power_file [join [list spare_only_leaf_nets estimate [dict size $leaf_cells] - \
        [format %.5f $switching] - [format %.5f $switching] [format %.2f $leaf_load]] \t]
    close $power_file
    puts [format "clock_sinks: %d spare-only leaves with %d spare flops, %.2f fF, %.4f mW by C*V^2*f at %.2f V" \
        [dict size $leaf_cells] [llength $leaf_flops] $leaf_load $switching $supply]
}
