# ----------------------------------------------------------------
# clock_skew.tcl: insertion delay and skew of each clock tree
# ----------------------------------------------------------------

# Reads the layout named by CHECK_DEF at the corner CHECK_CORNER (slow or
# fast), with the constraints CHECK_SDC and, where CHECK_SPEF names one,
# extracted parasitics. One corner is loaded a session, because several
# corners in one session mix their clock latencies.
source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_file $::env(CHECK_DEF)
set corner      $::env(CHECK_CORNER)
set spef_file   [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set clock_names {clk ring_clk}
set faults      {}

proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}

# ----------------------------------------------------------------
# Layout, libraries and constraints
# ----------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $layout_file

set cell_library ""
foreach {name cells memories} $corners {
    if {$name eq $corner} {
        set cell_library   $cells
        set memory_library $memories
    }
}
if {$cell_library eq ""} {
    puts "clock_skew: no corner $corner in the flow settings"
    puts "clock_skew FAIL"
    exit 1
}
read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_library.lib
foreach master $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$memory_library.lib
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Latencies are reported as built, without the derates of the constraints.
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind 1.0
    set_timing_derate -late $kind 1.0
}

if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted ($spef_file)"
} else {
    source $rc_file
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock_skew: $layout_file, corner $corner, parasitics $parasitics"

# ----------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------

# Cells between the port and the sinks: buffers, inverters and clock
# gates, found from each sink back to the port.
proc tree_cell_input {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        return A
    }
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
        return CLK
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# {levels port}: cells passed and the input port reached, or an empty
# port where the path leaves the tree.
proc trace_to_port {iterm cells_name} {
    upvar 1 $cells_name cells
    set net [$iterm getNet]
    set levels 0
    while {$net ne "NULL" && $levels < 64} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list $levels [$bterm getName]]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [tree_cell_input $inst]
        if {$input eq ""} break
        dict set cells [$inst getName] 1
        incr levels
        set net [[$inst findITerm $input] getNet]
    }
    return [list $levels ""]
}

# ----------------------------------------------------------------
# Sinks and their insertion delay
# ----------------------------------------------------------------

proc summary {values} {
    if {![llength $values]} {
        return [list 0 - - - -]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] [format %.3f $low] [format %.3f $high] [format %.3f $mean] \
        [format %.3f [expr {$high - $low}]]]
}

set rows {}
foreach name $clock_names {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        fault "no clock $name in $::env(CHECK_SDC)"
        continue
    }
    set register_delays {}
    set memory_delays   {}
    set tree_cells      {}
    set direct          0
    set astray          0
    set unclocked       0
    set depth_low       Inf
    set depth_high      0
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr unclocked
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [trace_to_port $iterm tree_cells] levels port
        if {$port ne $name} {
            incr astray
        } elseif {$levels == 0} {
            incr direct
        }
        set depth_low  [expr {min($depth_low, $levels)}]
        set depth_high [expr {max($depth_high, $levels)}]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend memory_delays $arrival
        } else {
            lappend register_delays $arrival
        }
    }

    lappend rows [list $name registers {*}[summary $register_delays]]
    lappend rows [list $name sram_pins {*}[summary $memory_delays]]
    set sinks [expr {[llength $register_delays] + [llength $memory_delays]}]
    puts [format "tree %s: %d sinks, %d buffers, inverters and gates, %s to %d levels, %d sinks on the port's own net" \
        $name $sinks [dict size $tree_cells] [expr {$sinks ? $depth_low : 0}] $depth_high $direct]

    if {!$sinks} {
        fault "$name reaches no register or SRAM clock pin"
    } elseif {![dict size $tree_cells] || $direct == $sinks} {
        fault "$name has no clock tree"
    } elseif {$direct} {
        fault "$name drives $direct sinks straight from its port, outside the tree"
    }
    if {$astray} {
        fault "$name: $astray sinks reached through cells that are not buffers, inverters or clock gates"
    }
    if {$unclocked} {
        fault "$name: $unclocked sinks without an arrival time"
    }
}

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------

# Insertion delay is the clock's arrival at the sink pin from the port,
# for a rising edge; skew is the spread of it over the group.
puts [format "%-9s %-10s %6s %8s %8s %8s %8s" clock sinks count min_ns max_ns mean_ns skew_ns]
foreach row $rows {
    puts [format "%-9s %-10s %6s %8s %8s %8s %8s" {*}$row]
}

if {[llength $faults]} {
    puts "clock_skew FAIL"
    exit 1
}
puts "clock_skew PASS"
exit 0
