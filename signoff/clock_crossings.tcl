# ----------------------------------------------------------------
# clock_crossings.tcl: clk tree nets routed across a memory
# ----------------------------------------------------------------

# Reads the layout named by CHECK_DEF. A tree net is the clock port's
# net or the output net of a buffer, inverter or clock gate behind it.
# Memories block Metal1 to Metal4, so a tree net with pins on both
# sides of a memory strip must route round the strip's end. Such a net
# is found by the box around its pins, which then overlaps the memory.
source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_file $::env(CHECK_DEF)
set clock_port  clk

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $layout_file

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc fail {text} {
    puts "clock_crossings: $text"
    puts "clock_crossings FAIL"
    exit 1
}

# ----------------------------------------------------------------
# Memories
# ----------------------------------------------------------------

set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend memories [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $memories]} {
    fail "no memories in $layout_file"
}

# ----------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------

proc tree_output {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
        return X
    }
    if {[regexp {^sg13g2_inv_} $master]} {
        return Y
    }
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
        return GCLK
    }
    return ""
}

set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no net on port $clock_port"
}
set tree_nets {}
set pending [list [$port getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $tree_nets [$net getName]]} continue
    dict set tree_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [tree_output $inst]
        if {$output eq ""} continue
        if {$output eq "GCLK" && [[$iterm getMTerm] getName] ne "CLK"} continue
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
            lappend pending $next
        }
    }
}
if {[dict size $tree_nets] < 2} {
    fail "$clock_port has no tree in $layout_file"
}

# ----------------------------------------------------------------
# Pin boxes
# ----------------------------------------------------------------

# A memory pin sits just inside the memory's edge. It counts as a point
# just outside that edge, on the side it faces, so that a net from a
# memory pin to cells on the same side does not count as a crossing.
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![[[$iterm getInst] getMaster] isBlock]} {
        return [list $x $y]
    }
    set box [[$iterm getInst] getBBox]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set nearest [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $nearest {
        0 { set x [expr {[$box xMin] - 1}] }
        1 { set x [expr {[$box xMax] + 1}] }
        2 { set y [expr {[$box yMin] - 1}] }
        3 { set y [expr {[$box yMax] + 1}] }
    }
    return [list $x $y]
}

proc um {value} {
    format %.1f [expr {$value / $::micron}]
}

set crossings 0
dict for {name net} $tree_nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [pin_point $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} continue
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::max {*}$ys]
    set crossed {}
    foreach memory $memories {
        lassign $memory inst mx0 my0 mx1 my1
        if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
            lappend crossed [string map {\\ ""} [$inst getName]]
        }
    }
    if {[llength $crossed]} {
        incr crossings
        puts [format "crossing %s: %d pins, box (%s %s) (%s %s) um, over %s" $name [llength $xs] \
            [um $x0] [um $y0] [um $x1] [um $y1] [join $crossed " "]]
    }
}

puts "clock_crossings: $layout_file, [dict size $tree_nets] tree nets of $clock_port,\
    [llength $memories] memories, $crossings nets across a memory"
if {$crossings} {
    puts "clock_crossings FAIL"
    exit 1
}
puts "clock_crossings PASS"
exit 0
