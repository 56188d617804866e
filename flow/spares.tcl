# ----------------------------------------------------------------
# spares.tcl: spare groups on a staggered grid in the channels
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage place_global
read_constraints

# ----------------------------------------------------------------
# Grid
# ----------------------------------------------------------------

# Each channel gets lines at most one pitch apart and groups at most one
# pitch apart along them, every other line shifted by half a pitch. A
# channel over 100 um tall thus gets two lines or more.
set row_boxes {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set points {}
foreach {name x0 y0 x1 y1} $regions {
    if {$name ni $spare_channels} continue
    set x0 [dbu [expr {$core_x + $x0}]]
    set y0 [dbu [expr {$core_y + $y0}]]
    set x1 [dbu [expr {$core_x + $x1}]]
    set y1 [dbu [expr {$core_y + $y1}]]

    # The rows inside the channel bound the grid.
    set lx $x1
    set ly $y1
    set ux $x0
    set uy $y0
    foreach row $row_boxes {
        lassign $row rx0 ry0 rx1 ry1
        if {$rx1 <= $x0 || $rx0 >= $x1 || $ry1 <= $y0 || $ry0 >= $y1} continue
        set lx [expr {min($lx, max($rx0, $x0))}]
        set ly [expr {min($ly, max($ry0, $y0))}]
        set ux [expr {max($ux, min($rx1, $x1))}]
        set uy [expr {max($uy, min($ry1, $y1))}]
    }
    if {$ux <= $lx || $uy <= $ly} continue

    set pitch [dbu $spare_pitch]
    set columns [expr {max(1, int(ceil(double($ux - $lx) / $pitch)))}]
    set lines   [expr {max(1, int(ceil(double($uy - $ly) / $pitch)))}]
    set step_x  [expr {double($ux - $lx) / $columns}]
    set step_y  [expr {double($uy - $ly) / $lines}]
    for {set line 0} {$line < $lines} {incr line} {
        set y [expr {round($ly + ($line + 0.5) * $step_y)}]
        set positions {}
        if {$line % 2} {
            for {set column 0} {$column <= $columns} {incr column} {
                lappend positions [expr {round($lx + $column * $step_x)}]
            }
        } else {
            for {set column 0} {$column < $columns} {incr column} {
                lappend positions [expr {round($lx + ($column + 0.5) * $step_x)}]
            }
        }
        foreach x $positions {
            lappend points [list $name $x $y]
        }
    }
}

# ----------------------------------------------------------------
# Neighbour registers
# ----------------------------------------------------------------

# A spare flop takes the clock net (an ungated leaf of clk or ring_clk)
# and the reset net of the nearest register that has one. Where spare
# flops join leaves of design registers (spare_flop_leaves "design"),
# gated registers count too, and lend their clock port's net, so that
# a flop takes the clock of the registers around it.
if {![info exists spare_flop_leaves]} {
    set spare_flop_leaves any
}
# A net that a tie cell drives
proc tied_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match {sg13g2_tie*} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set anchors {}
set free_points {}
foreach inst [scan_registers] {
    # The reset synchronizers' own registers take the raw reset, which
    # must reach no other register, so they provide no reset net.
    set skipped 0
    foreach pattern $spare_anchor_skip {
        if {[string match $pattern [$inst getName]]} {
            set skipped 1
        }
    }
    if {$skipped} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    set root [clock_root $clock]
    if {[llength $root] != 2} continue
    if {[lindex $root 1]} {
        if {$spare_flop_leaves ne "design"} continue
        set clock [[[block] findBTerm [lindex $root 0]] getNet]
    }
    if {[lindex $root 0] ni [dict keys $scan_chains]} continue
    if {$spare_tied_reset_skip && [tied_net [[$inst findITerm RESET_B] getNet]]} continue
    lassign [centre $inst] x y
    lappend anchors [list $x $y $clock [[$inst findITerm RESET_B] getNet]]
    if {![lindex $root 1]} {
        lappend free_points [list $x $y]
    }
}
if {![llength $anchors]} {
    error "spares: no register on an ungated clock"
}

# With spare_flop_reach set, a group gets a flop only if a register on
# a free-running clock lies that close, since the tree can hang the flop
# on no other leaf of design registers.
proc flop_wanted {x y} {
    if {$::spare_flop_reach eq ""} {
        return 1
    }
    set reach [dbu $::spare_flop_reach]
    foreach point $::free_points {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
            return 1
        }
    }
    incr ::flopless
    return 0
}
set flopless 0

proc nearest_anchor {x y} {
    set best {}
    set best_distance Inf
    foreach anchor $::anchors {
        set distance [expr {hypot([lindex $anchor 0] - $x, [lindex $anchor 1] - $y)}]
        if {$distance < $best_distance} {
            set best $anchor
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------
# Groups
# ----------------------------------------------------------------

set database  [ord::get_db]
set tie_cell  [$database findMaster [lindex $spare_tie_low 0]]
set flop_cell [$database findMaster $spare_flop]
set enable    [[[block] findBTerm $scan_enable_port] getNet]
set row_step  [dbu $row_height]
set core_box  [[block] getCoreArea]

set group_width [expr {[$tie_cell getWidth] + [$flop_cell getWidth]}]
foreach master $spare_gates {
    incr group_width [[$database findMaster $master] getWidth]
}

set spare_gates_made {}
set spare_cells 0
set spare_area  0.0
set group 0
foreach point $points {
    lassign $point channel x y
    set prefix [format "spare_%03d" $group]
    incr group

    # Cells run east along the nearest row, centred on the point;
    # legalization moves them into free sites nearby.
    set y [expr {[$core_box yMin] + round(double($y - [$core_box yMin]) / $row_step) * $row_step}]
    set cursor [expr {$x - $group_width / 2}]

    set tie [odb::dbInst_create [block] $tie_cell ${prefix}_tie]
    set tie_net [odb::dbNet_create [block] ${prefix}_low]
    [$tie findITerm [lindex $spare_tie_low 1]] connect $tie_net
    set made [list $tie]

    foreach master $spare_gates {
        set cell [$database findMaster $master]
        set gate [odb::dbInst_create [block] $cell ${prefix}_[regsub {^sg13g2_} $master ""]]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        lappend made $gate
        lappend spare_gates_made $gate
    }
    lappend spare_gates_made $tie

    if {[flop_wanted $x $y]} {
        lassign [nearest_anchor $x $y] anchor_x anchor_y clock reset
        set flop [odb::dbInst_create [block] $flop_cell ${prefix}_flop]
        set output [odb::dbNet_create [block] ${prefix}_q]
        [$flop findITerm Q] connect $output
        [$flop findITerm D] connect $tie_net
        [$flop findITerm $scan_data_pin] connect $output
        [$flop findITerm $scan_enable_pin] connect $enable
        [$flop findITerm CLK] connect $clock
        if {$reset ne "NULL"} {
            [$flop findITerm RESET_B] connect $reset
        }
        lappend made $flop
    }

    foreach inst $made {
        $inst setLocation $cursor $y
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
        incr spare_cells
        set spare_area [expr {$spare_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
}

# Gates and ties are kept as placed; flops stay free, since the clock
# tree builder stops on a register that it may not touch.
set_dont_touch [lmap inst $spare_gates_made { get_cells [$inst getName] }]
connect_supplies
run_hook spares_placed

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set share [expr {$spare_area / $cell_area}]
puts [format "spares: %d groups, %d cells, %.0f um2, %.1f%% of %.0f um2 of cells" \
    $group $spare_cells $spare_area [expr {100.0 * $share}] $cell_area]
if {$flopless} {
    puts "spares: $flopless groups without a flop, no register on a free-running clock within $spare_flop_reach um"
}
if {$share < $spare_least_share} {
    error "spares: under [expr {100.0 * $spare_least_share}]% of the cell area"
}

check_spare_reach
check_supplies
save_stage spares
