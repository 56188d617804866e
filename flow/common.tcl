# ----------------------------------------------------------------
# common.tcl: libraries, constraints and checks of every stage
# ----------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set build_dir  $::env(FLOW_BUILD)
set flow_dir   [file dirname [info script]]
set stage_start [clock milliseconds]
set_thread_count $thread_count

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------

proc read_physical_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::macro_masters {
        read_lef $::kit_dir/sg13g2_sram/lef/$master.lef
    }
}

proc read_timing_libraries {} {
    define_corners {*}[lmap {corner cells memories} $::corners { set corner }]
    foreach {corner cells memories} $::corners {
        read_liberty -corner $corner $::kit_dir/sg13g2_stdcell/lib/$cells.lib
        foreach master $::macro_masters {
            read_liberty -corner $corner $::kit_dir/sg13g2_sram/lib/${master}_$memories.lib
        }
    }
}

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------

# A constraint that names nothing is an error here, not a warning,
# because it leaves paths untimed without a trace in the reports.
proc read_constraints {} {
    tee -variable messages [list read_sdc $::env(FLOW_SDC)]
    set unmatched [regexp -all -inline -line {^\[WARNING.*$} $messages]
    if {[llength $unmatched]} {
        error "constraints: [llength $unmatched] warnings while reading $::env(FLOW_SDC)"
    }
    foreach port $::free_ports {
        unset_case_analysis [get_ports $port]
    }
    if {$::loop_repair_uncertainty ne ""} {
        set_clock_uncertainty -setup $::loop_repair_uncertainty [get_pins -hierarchical $::loop_clock_pins]
    }
    set_corner_rc
}

# ----------------------------------------------------------------
# Wire values by corner
# ----------------------------------------------------------------

# The slow corner takes the kit's maximum RC and the fast corner its
# minimum, as sign-off times them. The values come from the kit's rule
# sets through flow/corner_rc.py.
proc set_corner_rc {} {
    source $::env(FLOW_CORNER_RC)
    set flow_corners [lmap {corner cells memories} $::corners { set corner }]
    foreach {corner kind resistance capacitance} $corner_average_rc {
        if {$corner ni $flow_corners} continue
        set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance $capacitance
    }
    foreach {corner layer resistance capacitance} $corner_wire_rc {
        if {$corner ni $flow_corners} continue
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {corner cut resistance} $corner_via_rc {
        if {$corner ni $flow_corners} continue
        set_layer_rc -corner $corner -via $cut -resistance $resistance
    }
    set ::corner_scale {}
    foreach {corner cap_scale res_scale} $corner_scale {
        dict set ::corner_scale $corner [list $cap_scale $res_scale]
    }
    set ::corner_via_rc $corner_via_rc
}

# Extraction with the kit's nominal rules and the technology's via
# resistance, then one SPEF per corner with its wire values scaled by
# the corner's rule set. Each corner reads its own SPEF.
proc extract_corners {name} {
    foreach {corner cut resistance} $::corner_via_rc {
        if {$corner ne "typ"} continue
        [[[ord::get_db] getTech] findLayer $cut] setResistance [expr {$resistance * 1000.0}]
    }
    extract_parasitics -ext_model_file $::env(FLOW_RCX)
    set nominal $::build_dir/sma_$name.spef
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    foreach {corner cells memories} $::corners {
        lassign [dict get $::corner_scale $corner] cap_scale res_scale
        set scaled $text
        if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $cap_scale PF" scaled]
            || ![regsub {\*R_UNIT 1 OHM} $scaled "*R_UNIT $res_scale OHM" scaled]} {
            error "extraction: no unit lines in $nominal"
        }
        set path $::build_dir/sma_${name}_$corner.spef
        set channel [open $path w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $path
    }
}

# The port delays count from the clock tree's mean arrival when the
# constraints are read, so they are read again once the tree has wires
# or parasitics. The SRAMs' own hold uncertainty, where a stage sets
# one, is set again after them.
proc refresh_port_delays {} {
    read_constraints
    if {[info exists ::macro_hold_uncertainty]} {
        set_clock_uncertainty -hold $::macro_hold_uncertainty $::macro_clock_pins
    }
}

# Untimed endpoints, unclocked registers, loops and broken generated
# clocks stop the flow.
proc check_constraints {} {
    tee -variable findings {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
    if {[string trim $findings] ne ""} {
        error "constraints: check_setup found gaps"
    }
}

# ----------------------------------------------------------------
# Stage hooks
# ----------------------------------------------------------------

# A grade's settings may name scripts of the flow folder that run at
# fixed points of a stage (stage_hooks: point and file, in pairs).
proc has_hook {point} {
    if {![info exists ::stage_hooks]} {
        return 0
    }
    return [expr {[lsearch -exact [dict keys $::stage_hooks] $point] >= 0}]
}

proc run_hook {point} {
    if {[has_hook $point]} {
        puts "hook $point: [dict get $::stage_hooks $point]"
        uplevel #0 [list source [file join $::flow_dir [dict get $::stage_hooks $point]]]
    }
}

# ----------------------------------------------------------------
# Database queries
# ----------------------------------------------------------------

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Netlist names keep the RTL hierarchy, joined by "." or "/" and
# escaped in places; both separators compare alike here.
proc plain_name {name} {
    return [string map {\\ "" / .} $name]
}

proc find_macro {instance master} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [plain_name [$inst getName]]
        if {$name eq "$instance.$::macro_leaf" || [string first "$instance." $name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master under $instance"
    }
    return [lindex $found 0]
}

# ----------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Every supply pin must sit on the supply net of its kind, and every
# memory supply pin must carry a via from its Metal5 strap.
proc check_supplies {} {
    set faults 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                incr faults
            }
        }
    }

    set reached {}
    foreach name {VDD VSS} {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
            puts "missing supply net: $name"
            incr faults
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                foreach shape [$box getViaBoxes] {
                    if {[[$shape getTechLayer] getName] eq "Metal4"} {
                        lappend reached [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
    }
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            set net [[$iterm getNet] getName]
            set hit 0
            foreach pin [$mterm getMPins] {
                foreach geometry [$pin getGeometry] {
                    set rect [$geometry getBox]
                    $transform apply $rect
                    foreach via $reached {
                        lassign $via via_net x0 y0 x1 y1
                        if {$via_net eq $net && $x0 < [$rect xMax] && $x1 > [$rect xMin]
                            && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                            set hit 1
                            break
                        }
                    }
                    if {$hit} break
                }
                if {$hit} break
            }
            if {!$hit} {
                puts "supply pin not reached by the grid: [$inst getName]/[$mterm getName]"
                incr faults
            }
        }
    }
    if {$faults} {
        error "supplies: $faults faults"
    }
    puts "supplies: every supply pin connected"
}

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

# Unrotated (R0 or MX), fixed, inside the core, flush with a core edge
# or the east routing strip,
# on the manufacturing grid and clear of each other.
proc check_macros {} {
    set faults 0
    set core [[block] getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        lappend macros $inst
        if {[$inst getOrient] ni {R0 MX}} {
            puts "macro $name: orientation [$inst getOrient]"
            incr faults
        }
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
            puts "macro $name: status [$inst getPlacementStatus]"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
            || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            puts "macro $name: outside the core"
            incr faults
        }
        set strip_edge [expr {[$core xMax] - [dbu $::east_strip]}]
        if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax] && [$box xMax] != $strip_edge
            && [$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} {
            puts "macro $name: not flush with a core edge"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "macro $name: off the manufacturing grid"
            incr faults
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                puts "macros [$first getName] and [$second getName] overlap"
                incr faults
            }
        }
    }
    if {$faults} {
        error "macros: $faults faults"
    }
    puts "macros: [llength $macros] placed legally"
}

# ----------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------

proc save_stage {stage} {
    set cells 0
    set area  0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    write_db  $::build_dir/sma_$stage.odb
    write_def $::build_dir/sma_$stage.def
    puts [format "stage %s: %.1f s, %d cells, %.0f um2 of cells" $stage \
        [expr {([clock milliseconds] - $::stage_start) / 1000.0}] $cells $area]
}

proc load_stage {stage} {
    read_db $::build_dir/sma_$stage.odb
    read_timing_libraries
}

# ----------------------------------------------------------------
# Density by region
# ----------------------------------------------------------------

# Cell area over row area inside each region, cells counted by their
# centre. Memories and the rows they cut away count for nothing.
proc report_region_density {} {
    set rows {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set cells {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [expr {double([$box getDX]) * [$box getDY]}]]
    }
    set scale [expr {double([[block] getDbUnitsPerMicron]) ** 2}]
    puts [format "%-10s %12s %12s %8s" region cells_um2 rows_um2 density]
    foreach {name x0 y0 x1 y1} $::regions {
        set x0 [dbu [expr {$::core_x + $x0}]]
        set y0 [dbu [expr {$::core_y + $y0}]]
        set x1 [dbu [expr {$::core_x + $x1}]]
        set y1 [dbu [expr {$::core_y + $y1}]]
        set row_area 0.0
        foreach row $rows {
            lassign $row rx0 ry0 rx1 ry1
            set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
            set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
            if {$dx > 0 && $dy > 0} {
                set row_area [expr {$row_area + double($dx) * $dy}]
            }
        }
        set cell_area 0.0
        foreach cell $cells {
            lassign $cell cx cy area
            if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
                set cell_area [expr {$cell_area + $area}]
            }
        }
        set density [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
        puts [format "%-10s %12.0f %12.0f %7.1f%%" $name [expr {$cell_area / $scale}] \
            [expr {$row_area / $scale}] [expr {100.0 * $density}]]
    }
}

# ----------------------------------------------------------------
# Registers and their clocks
# ----------------------------------------------------------------

# {port gated}: the clock port behind a net, through buffers,
# inverters and clock gates; gated is 1 behind a gate.
proc clock_root {net} {
    set gated 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gated]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input "NULL"
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq "NULL"} break
        if {[[$input getMTerm] getName] eq "CLK"} {
            set gated 1
        }
        set net [$input getNet]
    }
    return {}
}

proc scan_registers {} {
    set masters [concat [dict values $::scan_equivalents] $::scan_ready $::spare_flop]
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend found $inst
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------
# Spare reach
# ----------------------------------------------------------------

# Every point of every row must lie within reach of a spare group's
# centre. Rows are sampled every 2 um along their middle line.
proc check_spare_reach {} {
    set groups {}
    foreach inst [[block] getInsts] {
        if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
        set box [$inst getBBox]
        if {![dict exists $groups $group]} {
            dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign [dict get $groups $group] x0 y0 x1 y1
        dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }

    # A group counts from the centre of the box around its cells.
    set bin [dbu $::spare_reach]
    set bins {}
    dict for {group box} $groups {
        lassign $box x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y]
    }

    set step [dbu 2.0]
    set worst 0.0
    set worst_at {}
    set misses 0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
            set best Inf
            set bx [expr {$x / $bin}]
            set by [expr {$y / $bin}]
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
                    if {![dict exists $bins $key]} continue
                    foreach centre [dict get $bins $key] {
                        set best [expr {min($best, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
                    }
                }
            }
            if {$best > $bin} {
                incr misses
            }
            if {$best > $worst} {
                set worst $best
                set worst_at [list [microns $x] [microns $y]]
            }
        }
    }
    puts [format "spares: %d groups, farthest row point %.1f um from a group, at %s" \
        [dict size $groups] [microns $worst] $worst_at]
    if {$misses} {
        error "spares: $misses row points beyond $::spare_reach um"
    }
}
