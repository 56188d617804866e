# ----------------------------------------------------------------
# check_floorplan.tcl: placed layout against floorplan and scan targets
# ----------------------------------------------------------------

# Reads the layout named by CHECK_DEF and the chain list named by
# CHECK_CHAINS, prints every miss and exits with 1 if there is one.
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set layout [ord::get_db_block]
set unit   [$layout getDbUnitsPerMicron]
set core   [$layout getCoreArea]
set die    [$layout getDieArea]
set misses {}

proc miss {group text} {
    lappend ::misses $group
    puts "MISS $group: $text"
}

proc to_dbu {microns} {
    return [expr {round($microns * $::unit)}]
}

# ----------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------

if {[catch {source [file join [file dirname [info script]] utilization.tcl]} message]} {
    miss utilization $message
}

# ----------------------------------------------------------------
# Memories
# ----------------------------------------------------------------

# Each planned memory is found by master and instance, unrotated (R0 or
# MX) as planned, fixed and flush with its core edge.
set macros {}
foreach {instance master side y orient} $macro_placement {
    set found {}
    foreach inst [$layout getInsts] {
        set name [string map {\\ "" / .} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [string first "$instance." $name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        miss macros "[llength $found] instances of $master under $instance"
        continue
    }
    set inst [lindex $found 0]
    lappend macros $inst
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX}} {
        miss macros "$instance is turned to $orientation"
    } elseif {$orientation ne $orient} {
        miss macros "$instance is $orientation, planned $orient"
    }
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
        miss macros "$instance is not fixed"
    }
    if {($side eq "west" && [$box xMin] != [$core xMin]) || ($side eq "east" && [$box xMax] != [$core xMax])} {
        miss macros "$instance is not flush with the $side core edge"
    }
    if {$side eq "strip" && [$box xMax] != [$core xMax] - [to_dbu $east_strip]} {
        miss macros "$instance is not flush with the east routing strip"
    }
    puts [format "macro %-24s %-2s at %9.3f %9.3f" $instance $orientation \
        [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}]]
}
foreach inst [$layout getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $macros} {
        miss macros "[$inst getName] is not in the floorplan"
    }
}

# ----------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------

# Only settings with fewer lanes than the RTL's default set lanes. No
# cell or memory of a lane at or above that count may be left, and the
# memories found must be exactly the planned list.
if {[info exists lanes]} {
    set planned [expr {[llength $macro_placement] / 5}]
    set found 0
    set lane_cells [dict create $lanes 0]
    set lane_memories {}
    foreach inst [$layout getInsts] {
        set is_memory [[$inst getMaster] isBlock]
        incr found $is_memory
        set name [string map {\\ "" / .} [$inst getName]]
        if {[regexp {^g_lane\[([0-9]+)\]} $name -> lane] && $lane >= $lanes} {
            dict incr lane_cells $lane
            if {$is_memory} {
                dict lappend lane_memories $lane $name
            }
        }
    }
    foreach lane [lsort -integer [dict keys $lane_cells]] {
        set count [dict get $lane_cells $lane]
        puts "lanes: $lanes planned, instances of g_lane\[$lane\]: $count"
        if {$count} {
            set text "g_lane\[$lane\] has $count instances"
            if {[dict exists $lane_memories $lane]} {
                append text ", memories [join [dict get $lane_memories $lane] {, }]"
            }
            miss lanes $text
        }
    }
    puts "memories: $found found, $planned planned"
    if {$found != $planned} {
        miss memories "$found found, $planned planned"
    }
}

# ----------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------

# No cell within the halo of a memory, which covers the gaps between
# back-to-back memories.
set halo [to_dbu $macro_halo]
set keep_outs [lmap inst $macros {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]
}]
set intruders 0
foreach inst [$layout getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1 name
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {[incr intruders] <= 10} {
                miss keep-outs "[$inst getName] lies within $macro_halo um of $name"
            }
        }
    }
}
puts "keep-outs: $intruders cells within a memory's halo"

# ----------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------

set placed_ports 0
foreach {edge from to patterns} $pin_sides {
    set offset [expr {$edge in {left right} ? $core_y : $core_x}]
    set low  [to_dbu [expr {$offset + $from}]]
    set high [to_dbu [expr {$offset + $to}]]
    foreach bterm [$layout getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
                set match 1
            }
        }
        if {!$match} continue
        incr placed_ports
        set box [$bterm getBBox]
        switch $edge {
            left   { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [$box yCenter] }
            right  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [$box yCenter] }
            bottom { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [$box xCenter] }
            top    { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [$box xCenter] }
        }
        if {!$on_edge || $along < $low || $along > $high} {
            miss pins "$name is not on the $edge edge between $from and $to um"
        }
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
                    miss pins "$name is on $layer"
                }
            }
        }
    }
}
set signal_ports 0
foreach bterm [$layout getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$placed_ports != $signal_ports} {
    miss pins "$placed_ports of $signal_ports signal ports belong to a side"
}
puts "pins: $placed_ports ports on their sides"

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------

# Each chain is traced through the netlist from scan_in to scan_out, over
# the scan data pins and through buffers, and compared with the list.
# The next register on a chain, or the port it ends at, behind the
# buffers, inverters and delay cells that repair put on the way:
# {register INST INVERSIONS} or {port NAME INVERSIONS}.
proc next_on_chain {net from} {
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {$net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $::scan_data_pin && $inst ne $from} {
                return [list register $inst $inversions]
            }
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set step 0
            } elseif {[string match sg13g2_inv_* $master]} {
                set step 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inversions + $step}]]
                }
            }
        }
    }
    return {}
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    return ""
}

set listed {}
set chain_file [open $::env(CHECK_CHAINS)]
foreach line [split [read $chain_file] \n] {
    if {[regexp {^([0-9]+)\t([0-9]+)\t(\S+)\t(\S+)$} $line -> chain position register clock]} {
        dict lappend listed $chain $register
    }
}
close $chain_file

set registers {}
foreach inst [$layout getInsts] {
    if {[[$inst getMaster] getName] in [concat [dict values $scan_equivalents] $scan_ready $spare_flop]} {
        lappend registers [$inst getName]
    }
}
set on_chains 0
foreach {clock indexes} $scan_chains {
    foreach index $indexes {
        set net [[$layout findBTerm scan_in\[$index\]] getNet]
        set traced {}
        set ended 0
        set from "NULL"
        for {set step 0} {$step < 100000} {incr step} {
            lassign [next_on_chain $net $from] kind found inversions
            if {$inversions ne "" && $inversions % 2} {
                miss scan "chain $index inverts after [llength $traced] registers"
            }
            if {$kind eq "port"} {
                set ended [expr {$found eq "scan_out\[$index\]"}]
                break
            }
            if {$kind ne "register" || $found in $traced} break
            lappend traced $found
            set from $found
            set net [[$found findITerm Q] getNet]
        }
        if {!$ended} {
            miss scan "chain $index does not reach scan_out\[$index\]"
        }
        set names [lmap inst $traced { string map {\\ ""} [$inst getName] }]
        set expected [expr {[dict exists $listed $index] ? [dict get $listed $index] : {}}]
        if {[lmap name $names { string map {/ .} $name }] ne [lmap name $expected { string map {/ .} $name }]} {
            miss scan "chain $index differs from the list ([llength $names] traced, [llength $expected] listed)"
        }
        set foreign 0
        foreach inst $traced {
            if {[clock_port [[$inst findITerm CLK] getNet]] ne $clock} {
                incr foreign
            }
        }
        if {$foreign} {
            miss scan "chain $index holds $foreign registers not clocked by $clock"
        }
        if {![llength $traced]} {
            miss scan "chain $index is empty"
        }
        incr on_chains [llength $traced]
        puts [format "scan: chain %d, %5d registers on %s" $index [llength $traced] $clock]
    }
}
set chain_count [llength [concat {*}[lmap {clock indexes} $scan_chains { set indexes }]]]
if {$chain_count != 8} {
    miss scan "$chain_count chains, not 8"
}
if {$on_chains != [llength $registers]} {
    miss scan "$on_chains of [llength $registers] registers on chains"
}

# ----------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------

# Signals and pins stay at or under the locked limits' top layer.
set limits [open [file join [file dirname [info script]] sma.limits.toml]]
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer]} {
    set top_layer ""
    miss layers "the limits give no top_layer"
}
close $limits
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    if {[[$tech findLayer $high] getRoutingLevel] > $top_level} {
        miss layers "the settings route up to $high, above $top_layer"
    }
}
foreach layer [list $pin_layer_horizontal $pin_layer_vertical $top_signal_layer] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        miss layers "the settings use $layer, above $top_layer"
    }
}
puts "layers: signals up to [lindex [split $signal_layers -] 1], limit $top_layer"

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------

if {[llength $misses]} {
    puts "check_floorplan: FAIL ([lsort -unique $misses])"
    exit 1
}
puts "check_floorplan: PASS"
