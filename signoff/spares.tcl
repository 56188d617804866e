# ----------------------------------------------------------------
# spares.tcl: spare share, reach, clocks and scan of spare cells
# ----------------------------------------------------------------

# Reads the placed or routed layout named by CHECK_DEF. Spare cells are
# those that the spare stage names spare_<group>_<cell>.
source [file join [file dirname [info script]] .. flow settings.tcl]

set least_share  0.02
set reach        50.0
set sample_step  2.5
set spare_clocks {clk ring_clk}
set faults       {}

proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set layout [ord::get_db_block]
set unit   [$layout getDbUnitsPerMicron]
puts "spares: $::env(CHECK_DEF)"

proc microns {dbu} {
    return [expr {double($dbu) / $::unit}]
}

proc is_flop {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------
# Share of the cell area
# ----------------------------------------------------------------

# Cell area as the utilization script counts it: fill, decap, taps and
# end caps left out.
set cell_area  0.0
set spare_area 0.0
set groups     {}
set spare_masters {}
foreach inst [$layout getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
        || [string match *_fill_* [$master getName]] || [string match *_decap_* [$master getName]]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group $inst
    dict incr spare_masters [$master getName]
}

set spare_cells 0
dict for {group members} $groups {
    incr spare_cells [llength $members]
}
if {![dict size $groups]} {
    fault "no spare cells named spare_<group>_<cell>"
    puts "spares FAIL"
    exit 1
}
set share [expr {$spare_area / $cell_area}]
puts [format "share: %d groups, %d cells, %.0f um2 of %.0f um2 of cells, %.2f%% (at least %.1f%%)" \
    [dict size $groups] $spare_cells $spare_area $cell_area [expr {100.0 * $share}] [expr {100.0 * $least_share}]]
puts "cells: [lsort -stride 2 -index 0 $spare_masters]"

# A spare gate is in use once its output drives a net. The count is
# reported, not judged.
set in_use {}
dict for {group members} $groups {
    foreach inst $members {
        if {[is_flop $inst] || [string match *tielo* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend in_use [$inst getName]
            }
        }
    }
}
puts "in use: [llength $in_use] spare gates ([join [lsort $in_use] {, }])"
if {$share < $least_share} {
    fault [format "spare cells take %.2f%% of the cell area" [expr {100.0 * $share}]]
}

# ----------------------------------------------------------------
# Reach
# ----------------------------------------------------------------

# A group stands at the mean of its cells' centres weighted by their
# area, which for a packed group is the centre of the box around it.
# Its spread, the farthest of its cells from that point, is reported,
# since legalization may have pulled a group apart.
set centres {}
set spread 0.0
set spread_group ""
dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set sum_area 0.0
    set points {}
    foreach inst $members {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set area [expr {double([$box getDX]) * [$box getDY]}]
        lappend points $x $y
        set sum_x [expr {$sum_x + $area * $x}]
        set sum_y [expr {$sum_y + $area * $y}]
        set sum_area [expr {$sum_area + $area}]
    }
    set centre_x [expr {$sum_x / $sum_area}]
    set centre_y [expr {$sum_y / $sum_area}]
    foreach {x y} $points {
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance > $spread} {
            set spread $distance
            set spread_group $group
        }
    }
    lappend centres [list $centre_x $centre_y]
}

set bin [expr {$reach * $unit}]
set bins {}
foreach centre $centres {
    lassign $centre x y
    dict lappend bins [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]] $centre
}

proc nearest_group {x y} {
    set best Inf
    set column [expr {int(floor($x / $::bin))}]
    set line   [expr {int(floor($y / $::bin))}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$column + $dx}] [expr {$line + $dy}]]
            if {![dict exists $::bins $key]} continue
            foreach centre [dict get $::bins $key] {
                set best [expr {min($best, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
            }
        }
    }
    # Beyond the neighbouring bins every group is searched, so that the
    # worst distance is exact.
    if {$best > $::bin} {
        foreach centre $::centres {
            set best [expr {min($best, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
        }
    }
    return $best
}

# Every row is sampled along its lower edge, middle and upper edge, at
# the sample step and at both ends.
set step [expr {$sample_step * $unit}]
set samples 0
set misses  0
set worst   0.0
set worst_at {}
foreach row [$layout getRows] {
    set box [$row getBBox]
    set xs {}
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {$x + $step}]} {
        lappend xs $x
    }
    lappend xs [$box xMax]
    foreach y [list [$box yMin] [expr {([$box yMin] + [$box yMax]) / 2.0}] [$box yMax]] {
        foreach x $xs {
            set distance [nearest_group $x $y]
            incr samples
            if {$distance > $bin} {
                incr misses
            }
            if {$distance > $worst} {
                set worst $distance
                set worst_at [format "%.2f %.2f" [microns $x] [microns $y]]
            }
        }
    }
}
puts [format "reach: %d row points sampled every %.1f um, worst %.1f um from a group at (%s), %d beyond %.0f um" \
    $samples $sample_step [microns $worst] $worst_at $misses $reach]
puts [format "reach: widest group spread %.1f um (group %s)" [microns $spread] $spread_group]
if {!$samples} {
    fault "the layout has no rows"
}
if {$misses} {
    fault [format "%d row points lie farther than %.0f um from every spare group" $misses $reach]
}

# ----------------------------------------------------------------
# Spare flops: clock and scan
# ----------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]
}

# {kind name inversions cells}: walks back through buffers and inverters
# (and clock gates where gates is 1) to an input port ("port"), a cell
# output ("cell", instance name and pin) or nothing ("open"), with the
# cells passed.
proc source_of {net gates} {
    set inversions 0
    set cells {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list open "" $inversions $cells]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions $cells]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list open "" $inversions $cells]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_repeater $inst]} {
            if {[string match sg13g2_inv_* $master]} {
                incr inversions
            }
            lappend cells [$inst getName]
            set net [[$inst findITerm A] getNet]
        } elseif {$gates && [regexp {^sg13g2_s?lgcp_} $master]} {
            return [list gate [$inst getName] $inversions $cells]
        } else {
            return [list cell "[$inst getName]/[[$driver getMTerm] getName]" $inversions $cells]
        }
    }
    return [list open "" $inversions $cells]
}

# Scan inputs reached from a net through buffers: register SCD pins and
# output ports
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_repeater $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } elseif {[[$iterm getMTerm] getName] eq $::scan_data_pin && [is_flop $inst]} {
                    lappend found [$inst getName]
                }
            }
        }
        set nets $next
    }
    return $found
}

set flops {}
dict for {group members} $groups {
    foreach inst $members {
        if {[is_flop $inst]} {
            lappend flops $inst
        }
    }
}

set by_clock {}
set flop_faults 0
set spare_only_leaves 0
foreach inst $flops {
    set name [$inst getName]
    set problems {}

    # Clock: an ungated leaf of clk or ring_clk that the spare stage did
    # not make. Before the tree is built the leaf is the port's own net.
    set clock_net [[$inst findITerm CLK] getNet]
    lassign [source_of $clock_net 1] kind root inversions path
    if {$kind ne "port" || $root ni $spare_clocks} {
        lappend problems "clock from $kind $root"
    } elseif {$inversions % 2} {
        lappend problems "inverted clock"
    } elseif {[string match spare_* [$clock_net getName]] || [llength [lsearch -all -glob $path spare_*]]} {
        lappend problems "clock through a net or cell of the spare stage ([$clock_net getName])"
    } else {
        dict incr by_clock $root
        set trunk 0
        set design_sinks 0
        foreach iterm [$clock_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[is_repeater $sink] || [regexp {^sg13g2_s?lgcp_} [[$sink getMaster] getName]]} {
                incr trunk
            } elseif {![string match spare_* [$sink getName]]} {
                incr design_sinks
            }
        }
        if {$trunk && ![llength [$clock_net getBTerms]]} {
            lappend problems "clock net [$clock_net getName] is a trunk of the tree, not a leaf"
        }
        if {!$design_sinks} {
            incr spare_only_leaves
        }
    }

    # Scan: shifts from a scan input or another register, shifts on to a
    # register or a scan output, and is enabled by scan_en
    lassign [source_of [[$inst findITerm $scan_data_pin] getNet] 0] kind from inversions
    if {!(($kind eq "port" && [string match scan_in* $from])
          || ($kind eq "cell" && [string match */Q $from] && $from ne "$name/Q"))} {
        lappend problems "$scan_data_pin from $kind $from"
    }
    set output [[$inst findITerm Q] getNet]
    set onward [expr {$output eq "NULL" ? {} : [scan_loads $output]}]
    set onward [lsearch -all -inline -not -exact $onward $name]
    if {![llength $onward]} {
        lappend problems "Q reaches no scan input and no scan output"
    }
    lassign [source_of [[$inst findITerm $scan_enable_pin] getNet] 0] kind enable inversions
    if {$kind ne "port" || $enable ne $scan_enable_port || $inversions % 2} {
        lappend problems "$scan_enable_pin from $kind $enable"
    }
    if {[[$inst findITerm RESET_B] getNet] eq "NULL"} {
        lappend problems "RESET_B open"
    }

    if {[llength $problems]} {
        incr flop_faults
        if {$flop_faults <= 10} {
            puts "spare flop $name: [join $problems {, }]"
        }
    }
}
puts "flops: [llength $flops] spare flops, by clock [lsort -stride 2 -index 0 $by_clock]"
puts "flops: $spare_only_leaves spare flops on leaves that clock no register of the design"
if {![llength $flops]} {
    fault "no spare flops"
}
if {$flop_faults} {
    fault "$flop_faults spare flops off a leaf of clk or ring_clk or off the scan chains"
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------

if {[llength $faults]} {
    puts "spares FAIL"
    exit 1
}
puts "spares PASS"
exit 0
