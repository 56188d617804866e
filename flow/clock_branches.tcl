# ----------------------------------------------------------------
# clock_branches.tcl: clk tree as channel branches off a corridor trunk
# ----------------------------------------------------------------

# Memories block Metal1 to Metal4, so a tree net with pins on both
# sides of a memory strip routes round the strip's end, and its sinks
# come late. Each channel therefore gets branches of its own, rooted at
# its mouth, and the trunk keeps to the spine, the part of the corridor
# that no memory reaches.

set clock_port        clk
set clock_trunk_cell  sg13g2_buf_16
set clock_root_cell   sg13g2_buf_16
set clock_mouth_cell  sg13g2_buf_8
if {![info exists clock_mouth_inset]} {
    set clock_mouth_inset 10.0
}
set clock_zone_length 300.0

set database  [ord::get_db]
set clock_net [[[block] findBTerm $clock_port] getNet]
set inset     [dbu $clock_mouth_inset]

# ----------------------------------------------------------------
# Memories, channels and spine
# ----------------------------------------------------------------

proc core_box {x0 y0 x1 y1} {
    list [dbu [expr {$::core_x + $x0}]] [dbu [expr {$::core_y + $y0}]] \
        [dbu [expr {$::core_x + $x1}]] [dbu [expr {$::core_y + $y1}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

proc clamp {value low high} {
    if {$low > $high} {
        return [expr {($low + $high) / 2}]
    }
    expr {min(max($value, $low), $high)}
}

# Nets are planned clear of the memories grown by their halo, so that
# cells that legalization moves a little keep them clear.
set memory_outlines {}
set memory_boxes {}
set halo [dbu $macro_halo]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend memory_outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend memory_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# Regions that lie inside another (density bands of the corridor) are
# no channels of their own.
set channels {}
foreach {name x0 y0 x1 y1} $regions {
    set inside 0
    foreach {other ox0 oy0 ox1 oy1} $regions {
        if {$other ne $name && $x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
            set inside 1
        }
    }
    if {!$inside} {
        dict set channels $name [core_box $x0 $y0 $x1 $y1]
    }
}

# The spine is the corridor west of the memories that reach into it from
# the east and north of the memory at its foot. The foot is the strip
# beside that memory.
set corridor_box [dict get $channels corridor]
lassign $corridor_box cx0 cy0 cx1 cy1
lassign $corridor_box spine_x0 spine_y0 spine_x1 spine_y1
set foot_x0 $cx0
set cuts {}
foreach box $memory_outlines {
    if {![overlaps $box $corridor_box]} continue
    lassign $box mx0 my0 mx1 my1
    if {$my0 <= $cy0} {
        set spine_y0 [expr {max($spine_y0, $my1)}]
        set foot_x0  [expr {max($foot_x0, $mx1)}]
    } elseif {$mx0 > $cx0} {
        set spine_x1 [expr {min($spine_x1, $mx0)}]
        lappend cuts $my0 $my1
    } else {
        set spine_x0 [expr {max($spine_x0, $mx1)}]
    }
}

# The corridor is cut into parts where memories narrow it, so that no
# corridor branch spans a narrowing. Channels east of the corridor reach
# west to the spine, where the memories beside them end.
dict unset channels corridor
if {$spine_y0 > $cy0} {
    dict set channels corridor_foot [list $foot_x0 $cy0 $cx1 $spine_y0]
}
if {[llength $cuts]} {
    set low  [tcl::mathfunc::min {*}$cuts]
    set high [tcl::mathfunc::max {*}$cuts]
    dict set channels corridor_south  [list $cx0 $spine_y0 $cx1 $low]
    dict set channels corridor_middle [list $cx0 $low $spine_x1 $high]
    dict set channels corridor_north  [list $cx0 $high $cx1 $cy1]
} else {
    dict set channels corridor_main [list $cx0 $spine_y0 $cx1 $cy1]
}
dict for {name box} $channels {
    lassign $box x0 y0 x1 y1
    if {$x0 >= $cx1} {
        dict set channels $name [list $spine_x1 $y0 $x1 $y1]
    }
}

# Gap of a channel: the y range between the memories above and below it
proc channel_gap {name} {
    lassign [dict get $::channels $name] x0 y0 x1 y1
    set low  [[[block] getCoreArea] yMin]
    set high [[[block] getCoreArea] yMax]
    foreach box $::memory_outlines {
        lassign $box mx0 my0 mx1 my1
        if {$mx1 <= $x0 || $mx0 >= $x1} continue
        if {$my1 <= $y0} {
            set low [expr {max($low, $my1)}]
        }
        if {$my0 >= $y1} {
            set high [expr {min($high, $my0)}]
        }
    }
    list $low $high
}

# ----------------------------------------------------------------
# Points
# ----------------------------------------------------------------

# A memory pin counts as a point just outside the edge that it faces.
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [centre [$iterm getInst]] x y
    }
    if {![[[$iterm getInst] getMaster] isBlock]} {
        return [list $x $y]
    }
    set box [[$iterm getInst] getBBox]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - 1}] }
        1 { set x [expr {[$box xMax] + 1}] }
        2 { set y [expr {[$box yMin] - 1}] }
        3 { set y [expr {[$box yMax] + 1}] }
    }
    list $x $y
}

proc mean_point {points} {
    set count [llength $points]
    list [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double($count))}] \
        [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($count))}]
}

proc points_clear {points {boxes memory_boxes}} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    foreach memory [set ::$boxes] {
        if {[overlaps $box $memory]} {
            return 0
        }
    }
    return 1
}

# The channel holding a point, else the nearest one
proc channel_at {point} {
    lassign $point x y
    set best ""
    set best_distance Inf
    dict for {name box} $::channels {
        lassign $box x0 y0 x1 y1
        set distance [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

# Mouth of channels: on the spine, at its west edge for channels west of
# it and at its east edge for channels east of it, and at height y as
# far as the channels' rows and common gap allow. The foot's root sits
# inside it, below the trunk.
proc mouth_point {names y x_wanted} {
    set low  -Inf
    set high Inf
    set sides {}
    foreach name $names {
        lassign [dict get $::channels $name] x0 y0 x1 y1
        lassign [channel_gap $name] gap_low gap_high
        set low  [expr {max($low, max($gap_low, $y0) + $::inset)}]
        set high [expr {min($high, min($gap_high, $y1) - $::inset)}]
        if {$name eq "corridor_foot"} {
            dict set sides foot 1
        } elseif {$x1 <= $::spine_x0} {
            dict set sides west 1
        } elseif {$x0 >= $::spine_x1 - $::inset} {
            dict set sides east 1
        } else {
            dict set sides middle 1
        }
    }
    switch [join [lsort [dict keys $sides]]] {
        west    { set x [expr {$::spine_x0 + $::inset}] }
        east    { set x [expr {$::spine_x1 - $::inset}] }
        foot    { set x [clamp $x_wanted [expr {$::foot_x0 + $::inset}] [expr {min($::cx1, $::spine_x1) - $::inset}]] }
        default { set x [clamp $x_wanted [expr {$::spine_x0 + $::inset}] [expr {$::spine_x1 - $::inset}]] }
    }
    if {![dict exists $sides foot]} {
        set low [expr {max($low, $::spine_y0 + $::inset)}]
    }
    list $x [expr {round([clamp $y $low $high])}]
}

# ----------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------

proc is_gate {inst} {
    regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]
}

set own_cells {}
proc add_cell {master name point} {
    lassign $point x y
    set inst [odb::dbInst_create [block] [$::database findMaster $master] $name]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::own_cells $inst
    return $inst
}

# A net takes its driver's name with _clk after it, since the
# simulator warns of a name that is both an instance and a net.
proc add_net {name} {
    set net [odb::dbNet_create [block] ${name}_clk]
    $net setSigType CLOCK
    return $net
}

# New cells are legalized with every other cell held, so that none of
# the registers that the branches were planned on moves.
#
# With clock_cells_held set, a cell of the tree that an earlier call
# legalized stays where it is, unless it was moved or resized since.
# Otherwise the pads that later calls add can push the trunk's first
# buffer out of the corner above the port, and the port's net across a
# memory.
if {![info exists clock_cells_held]} {
    set clock_cells_held 0
}
set settled_cells {}
proc legalize_new_cells {} {
    set held {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[lsearch -exact $::own_cells $inst] < 0
            || ([dict exists $::settled_cells $inst]
                && [dict get $::settled_cells $inst] eq [list [$inst getLocation] [[$inst getMaster] getName]])} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement -max_displacement $::max_displacement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    if {$::clock_cells_held} {
        foreach inst $::own_cells {
            dict set ::settled_cells $inst [list [$inst getLocation] [[$inst getMaster] getName]]
        }
    }
}

proc move_loads {loads net} {
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
}

# ----------------------------------------------------------------
# Other clocks
# ----------------------------------------------------------------

# The other clocks get their trees first. The builder's first run also
# buffers tie cells and legalizes what it adds, which moves registers,
# so clk's branches are planned after it. Since the branches are
# balanced by pads, the builder is asked for trees of least skew and no
# skew on purpose, with the stage's other options.
set other_nets {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[[block] findBTerm [get_name $port]] getNet]
        if {$net ne $clock_net} {
            lappend other_nets $net
        }
    }
}
set clock_branch_skew 0.05
set branch_options {}
for {set index 0} {$index < [llength $clock_tree_options]} {incr index} {
    if {[lindex $clock_tree_options $index] eq "-max_skew"} {
        incr index
        continue
    }
    lappend branch_options [lindex $clock_tree_options $index]
}
lappend branch_options -max_skew $clock_branch_skew -no_timing
# clock_other_options adds options of the builder for those trees alone.
if {![info exists clock_other_options]} {
    set clock_other_options {}
}
if {[llength $other_nets]} {
    estimate_parasitics -placement
    clock_tree_synthesis {*}$branch_options {*}$clock_other_options -clk_nets [lmap net $other_nets { $net getName }]
}

# ----------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------

# A gated net whose pins cross no memory keeps its registers. Otherwise
# its channels' shares are joined into clusters that cross no memory,
# the gate's own first, and each cluster gets a buffer at its channels'
# mouth, at the height nearest the gate. Where the gate's net to its
# mouths would still span a memory, the gate moves onto the spine.
set gated_nets {}
set mouth_nets {}
set moved_gates 0
foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    if {![is_gate $gate]} continue
    set output [[$gate findITerm GCLK] getNet]
    set gate_point [pin_point [$gate findITerm GCLK]]
    set loads [lmap load [$output getITerms] { if {![$load isInputSignal]} continue; set load }]
    lappend gated_nets $output
    if {[points_clear [concat [list $gate_point] [lmap load $loads { pin_point $load }]]]} continue

    set groups {}
    foreach load $loads {
        dict lappend groups [channel_at [pin_point $load]] $load
    }
    set home [channel_at $gate_point]
    set order [lsort -command {apply {{a b} {
        expr {[llength [dict get $::groups $b]] - [llength [dict get $::groups $a]]}
    }}} [dict keys $groups]]
    if {[dict exists $groups $home]} {
        set order [concat [list $home] [lsearch -all -inline -not -exact $order $home]]
    }

    # Clusters as {channels points}, the gate's first
    set clusters [list [list {} [list $gate_point]]]
    foreach name $order {
        set points [lmap load [dict get $groups $name] { pin_point $load }]
        set placed 0
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            lassign [lindex $clusters $index] names members
            if {[points_clear [concat $members $points]]} {
                lset clusters $index [list [concat $names [list $name]] [concat $members $points]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend clusters [list [list $name] $points]
        }
    }

    # Every cluster gets a mouth buffer, so that each can be delayed on
    # its own. The gate's net then joins the gate to its mouths alone.
    set mouths {}
    set kept [list $gate_point]
    foreach cluster $clusters {
        lassign $cluster names members
        if {![llength $names]} continue
        set members [lsearch -all -inline -not -exact $members $gate_point]
        set point [mouth_point $names [lindex $gate_point 1] [lindex [mean_point $members] 0]]
        lappend mouths $names $point
        lappend kept $point
    }
    if {![points_clear $kept]} {
        set master [$gate getMaster]
        set x [clamp [lindex $gate_point 0] [expr {$spine_x0 + $inset}] [expr {$spine_x1 - $inset}]]
        set y [clamp [lindex $gate_point 1] [expr {$spine_y0 + $inset}] [expr {$spine_y1 - $inset}]]
        $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        incr moved_gates
        set mouths {}
        foreach cluster $clusters {
            lassign $cluster names members
            if {![llength $names]} continue
            set members [lsearch -all -inline -not -exact $members $gate_point]
            lassign [mean_point $members] centre_x centre_y
            lappend mouths $names [mouth_point $names $centre_y $centre_x]
        }
    }

    foreach {names point} $mouths {
        set index [llength $mouth_nets]
        set buffer [add_cell $clock_mouth_cell clock_mouth_$index $point]
        set net [add_net clock_mouth_$index]
        [$buffer findITerm A] connect $output
        [$buffer findITerm X] connect $net
        foreach name $names {
            move_loads [dict get $groups $name] $net
        }
        lappend mouth_nets $net
    }
}
puts "clock branches: [llength $gated_nets] gated nets, [llength $mouth_nets] buffers at channel mouths,\
    $moved_gates gates moved onto the spine"

# ----------------------------------------------------------------
# Branches
# ----------------------------------------------------------------

# A channel's clock gates hang on a root of their own beside the
# channel's root, so that the gated registers, which the gates make
# later, are balanced against the rest by pads rather than inside one
# tree.
set branch_sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [channel_at [pin_point $iterm]]
    if {[is_gate [$iterm getInst]]} {
        append name _gates
    }
    dict lappend branch_sinks $name $iterm
}

set branch_roots {}
set branch_nets {}
dict for {name sinks} $branch_sinks {
    set channel [regsub {_gates$} $name ""]
    lassign [mean_point [lmap sink $sinks { pin_point $sink }]] mean_x mean_y
    set point [mouth_point [list $channel] $mean_y $mean_x]
    set root [add_cell $clock_root_cell clock_branch_$name $point]
    set net [add_net clock_branch_$name]
    [$root findITerm X] connect $net
    move_loads $sinks $net
    dict set branch_roots $name $root
    lappend branch_nets $net
    puts [format "clock branch %-22s %5d sinks, root at %.1f %.1f" $name [llength $sinks] \
        [expr {[microns [lindex $point 0]] - $core_x}] [expr {[microns [lindex $point 1]] - $core_y}]]
}

# ----------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------

# The trunk's first buffer stands where spine and foot meet, above the
# port. Its net climbs the middle of the spine to a buffer for each zone
# of at most clock_zone_length, which drives the roots at its height.
# The gates' roots hang on the trunk's net itself, a level earlier,
# since the gates make their registers the latest, and every level that
# the other branches need in pads adds to what the timing derates take
# on paths between branches. The foot's root hangs on the port's net,
# which keeps to the foot.
set port_x  [lindex [[[block] findBTerm $clock_port] getFirstPinLocation] 1]
set source_x [clamp $port_x [expr {max($spine_x0, $foot_x0) + $inset}] [expr {$spine_x1 - $inset}]]
set trunk_x [expr {($spine_x0 + $spine_x1) / 2}]
set trunk_y [expr {$spine_y0 + $inset}]
set source [add_cell $clock_trunk_cell clock_trunk [list $source_x $trunk_y]]
set trunk_net [add_net clock_trunk]
[$source findITerm A] connect $clock_net
[$source findITerm X] connect $trunk_net

set spine_roots [dict filter $branch_roots script {name root} { expr {![string match corridor_foot* $name]} }]
set root_ys [lmap root [dict values $spine_roots] { lindex [centre $root] 1 }]
set trunk_high [tcl::mathfunc::max {*}$root_ys]
set zones [expr {max(1, int(ceil(($trunk_high - $trunk_y) / double([dbu $clock_zone_length]))))}]
set zone_step [expr {($trunk_high - $trunk_y) / double($zones)}]
set zone_nets {}
for {set zone 0} {$zone < $zones} {incr zone} {
    set y [expr {round($trunk_y + ($zone + 0.5) * $zone_step)}]
    set buffer [add_cell $clock_trunk_cell clock_zone_$zone [list $trunk_x $y]]
    set net [add_net clock_zone_$zone]
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm X] connect $net
    lappend zone_nets $net
}

# Where the gates' roots and the zones exceed the fanout limit, the
# fanout pass below would split the trunk's net, which adds a level
# and a net across the spine. The roots of the fewest gates then hang
# on their zone instead, since their registers come earliest.
set gate_roots [lmap name [dict keys $branch_roots] { if {![string match *_gates $name]} continue; set name }]
set trunk_room [expr {$clock_cluster_size - $zones}]
if {[llength $gate_roots] > $trunk_room} {
    set gate_roots [lsort -decreasing -command {apply {{a b} {
        expr {[llength [dict get $::branch_sinks $a]] - [llength [dict get $::branch_sinks $b]]}
    }}} $gate_roots]
    set gate_roots [lrange $gate_roots 0 [expr {$trunk_room - 1}]]
}
dict for {name root} $branch_roots {
    if {[string match corridor_foot* $name]} {
        [$root findITerm A] connect $clock_net
        continue
    }
    if {$name in $gate_roots} {
        [$root findITerm A] connect $trunk_net
        continue
    }
    set y [lindex [centre $root] 1]
    set zone [expr {max(0, min($zones - 1, int(($y - $trunk_y) / $zone_step)))}]
    [$root findITerm A] connect [lindex $zone_nets $zone]
}
puts [format "clock trunk: %d zones along x %.1f" $zones [expr {[microns $trunk_x] - $core_x}]]

# ----------------------------------------------------------------
# Wire values for the tree
# ----------------------------------------------------------------

# The trees are built and balanced with the setup corner's wires scaled
# by clock_balance_rc_scale (resistance, capacitance), and the flow's
# values are set again afterwards. With no scale set, the flow's own
# values stand: on the grade's routed layout they gave a register spread
# of 0.199 ns on the maximum-RC SPEF, where 0.6 and 0.8 gave 0.147 ns and
# 0.25 and 0.5 gave 0.239 ns (run R11).
if {![info exists clock_balance_rc_scale]} {
    set clock_balance_rc_scale {1.0 1.0}
}

proc scale_wire_rc {corner resistance_scale capacitance_scale} {
    source $::env(FLOW_CORNER_RC)
    foreach {wire_corner kind resistance capacitance} $corner_average_rc {
        if {$wire_corner ne $corner} continue
        set_wire_rc -$kind -corner $corner -resistance [expr {$resistance * $resistance_scale}] \
            -capacitance [expr {$capacitance * $capacitance_scale}]
    }
    foreach {wire_corner layer resistance capacitance} $corner_wire_rc {
        if {$wire_corner ne $corner} continue
        set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $resistance_scale}] \
            -capacitance [expr {$capacitance * $capacitance_scale}]
    }
}
scale_wire_rc $setup_corner {*}$clock_balance_rc_scale

# ----------------------------------------------------------------
# Trees
# ----------------------------------------------------------------

# The trees are built from the leaves up, one pass a level, so that each
# pass sees the insertion delay behind the gates and buffers below it.
# A single pass over all nets balances each net on its own.
proc net_names {nets} {
    lmap net $nets { $net getName }
}

legalize_new_cells
foreach pass [list $mouth_nets $gated_nets $branch_nets] {
    if {![llength $pass]} continue
    estimate_parasitics -placement
    clock_tree_synthesis {*}$branch_options -clk_nets [net_names $pass]
}

# ----------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------

# The builder leaves the nets of the roots and mouths, which it did not
# make, with more loads than Liberty's fanout limit where a single level
# meets its slew aim. Such loads are split, in order along the net's
# longer side, among buffers at the middle of each share.
proc tree_nets {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            if {[regexp {^sg13g2_buf_} $master]} {
                set output X
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                set output Y
            } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output GCLK
            }
            if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm $output] getNet]
            }
        }
    }
    return $found
}

set split_count 0
foreach net [tree_nets $clock_net] {
    while {1} {
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        set count [llength $loads]
        if {$count <= $clock_cluster_size} break
        set points [lmap load $loads { pin_point $load }]
        set xs [lmap point $points { lindex $point 0 }]
        set ys [lmap point $points { lindex $point 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set order [lsort -integer -indices [lmap point $points { lindex $point $axis }]]
        set shares [expr {int(ceil(double($count) / $clock_cluster_size))}]
        for {set share 0} {$share < $shares} {incr share} {
            set first [expr {$share * $count / $shares}]
            set last  [expr {($share + 1) * $count / $shares - 1}]
            set members [lmap index [lrange $order $first $last] { lindex $loads $index }]
            lassign [mean_point [lmap load $members { pin_point $load }]] x y
            set buffer [insert_buffer -buffer_cell $clock_mouth_cell \
                -load_pins [lmap load $members { get_pins [[$load getInst] getName]/[[$load getMTerm] getName] }] \
                -buffer_name clock_split_$split_count -net_name clock_split_${split_count}_clk \
                -location [list [microns $x] [microns $y]]]
            lappend own_cells [[block] findInst [get_name $buffer]]
            incr split_count
        }
    }
}
puts "clock branches: $split_count buffers split nets over the fanout limit"

# ----------------------------------------------------------------
# Spare flops on design leaves
# ----------------------------------------------------------------

# The builder clusters spare flops into leaves of their own where no
# register of the design is near, and such leaves switch for no
# register. With spare_flop_leaves set to "design", the flops of such a
# leaf join the nearest ungated leaf of their clock that clocks design
# registers and has room under the fanout limit, within twice the spare
# reach, and the leaf's buffers go. On clk the joined leaf's pins and
# the flop must stay clear of every memory, as the branches do; the
# other clocks' trees are the builder's own.
if {![info exists spare_flop_leaves]} {
    set spare_flop_leaves any
}

proc input_loads {net} {
    lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc distance_to {points point} {
    tcl::mathfunc::min {*}[lmap other $points {
        expr {hypot([lindex $other 0] - [lindex $point 0], [lindex $other 1] - [lindex $point 1])}
    }]
}

proc is_spare_flop {inst} {
    expr {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $::spare_flop}
}

# Ungated leaves below a clock port, as {net registers spares}
proc clock_leaves {port} {
    set leaves {}
    set nets [list [[[block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        set spares 0
        set onward 0
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
                incr onward
            } elseif {[is_gate $inst]} {
                incr onward
            } elseif {[is_spare_flop $inst]} {
                incr spares
            } elseif {[regexp {^sg13g2_s?df} $master]} {
                incr registers
            }
        }
        if {!$onward && ![llength [$net getBTerms]] && $registers + $spares} {
            lappend leaves [list $net $registers $spares]
        }
    }
    return $leaves
}

# A full leaf near the flop is cloned: a copy of its buffer on the same
# parent net takes the flop and up to half of the leaf's loads, the
# nearest that keep the new net clear of the memories. Each of the two
# leaves must keep a register of the design.
# Both leaves keep design registers and their level in the tree.
set cloned_leaves 0
proc clone_leaf {net flop_iterm point} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return "NULL"
    }
    set buffer [$driver getInst]
    set output [[$driver getMTerm] getName]
    if {[lsearch -exact $::own_cells $buffer] >= 0 || [$buffer findITerm A] eq "NULL"} {
        return "NULL"
    }
    set parent [[$buffer findITerm A] getNet]
    set loads [input_loads $net]
    if {[llength [input_loads $parent]] >= $::clock_cluster_size || [llength $loads] < 2} {
        return "NULL"
    }
    set order [lsort -real -indices [lmap load $loads { distance_to [list [pin_point $load]] $point }]]
    set moved {}
    set moved_points [list $point]
    set registers_moved 0
    set registers_kept 0
    foreach index $order {
        set load [lindex $loads $index]
        set register [expr {![is_spare_flop [$load getInst]] && [regexp {^sg13g2_s?df} [[[$load getInst] getMaster] getName]]}]
        if {[llength $moved] >= [llength $loads] / 2
            || ![points_clear [concat $moved_points [list [pin_point $load]]] memory_outlines]
            || (!$register && !$registers_moved && [llength $moved] == [llength $loads] / 2 - 1)} {
            incr registers_kept $register
            continue
        }
        lappend moved $load
        lappend moved_points [pin_point $load]
        incr registers_moved $register
    }
    if {!$registers_moved || !$registers_kept} {
        return "NULL"
    }
    set clone_point [mean_point $moved_points]
    set parent_points [concat [lmap pin [$parent getITerms] { pin_point $pin }] [list $clone_point]]
    if {![points_clear [concat $moved_points [list $clone_point]] memory_outlines]
        || ![points_clear $parent_points memory_outlines]} {
        return "NULL"
    }
    set name clock_leaf_$::cloned_leaves
    incr ::cloned_leaves
    set clone [add_cell [[$buffer getMaster] getName] $name $clone_point]
    set clone_net [add_net $name]
    [$clone findITerm A] connect $parent
    [$clone findITerm $output] connect $clone_net
    move_loads $moved $clone_net
    $flop_iterm connect $clone_net
    return $clone_net
}

# A buffer left with no loads goes, and so does the one before it if
# that is left with none in turn.
proc remove_idle_buffers {net} {
    while {$net ne "NULL" && ![llength [input_loads $net]] && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        dict for {name root} $::branch_roots {
            if {$root eq $buffer} {
                dict unset ::branch_roots $name
            }
        }
        set ::own_cells [lsearch -all -inline -not -exact $::own_cells $buffer]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr ::idle_buffers
        set net $input
    }
}

# A leaf whose flops find no other leaf near takes a register of the
# design instead, the nearest on a leaf that keeps another one.
proc adopt_register {port spare_net} {
    set spare_points [lmap pin [$spare_net getITerms] { pin_point $pin }]
    set best "NULL"
    set best_distance Inf
    foreach leaf [clock_leaves $port] {
        lassign $leaf net registers spares
        if {$registers < 2 || $net eq $spare_net} continue
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            if {[is_spare_flop $inst] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
            set point [pin_point $iterm]
            set distance [distance_to $spare_points $point]
            if {$distance >= $best_distance} continue
            if {$port eq $::clock_port && ![points_clear [concat $spare_points [list $point]] memory_outlines]} continue
            set best $iterm
            set best_distance $distance
        }
    }
    if {$best ne "NULL"} {
        move_loads [list $best] $spare_net
    }
    return $best_distance
}

set idle_buffers 0
if {$spare_flop_leaves eq "design"} {
    set moved_flops {}
    set adopted 0
    set adopted_farthest 0
    set left_alone 0
    set reach [dbu $spare_reach]
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            set port [get_name $port]
            set leaves [clock_leaves $port]
            set designs [lmap leaf $leaves { if {![lindex $leaf 1]} continue; lindex $leaf 0 }]
            foreach leaf $leaves {
                lassign $leaf spare_net registers spares
                if {$registers} continue
                set stranded {}
                foreach iterm [input_loads $spare_net] {
                    set point [pin_point $iterm]
                    $iterm disconnect

                    # Leaves by distance: one with room, else a clone of a full one,
                    # within the spare reach, then within twice that
                    set candidates {}
                    foreach net $designs {
                        set points [lmap pin [$net getITerms] { pin_point $pin }]
                        set room [expr {[llength [input_loads $net]] < $clock_cluster_size}]
                        lappend candidates [list $net [distance_to $points $point] $room $points]
                    }
                    set candidates [lsort -real -index 1 $candidates]
                    set joined "NULL"
                    foreach limit [list $reach [expr {2 * $reach}]] {
                        foreach kind {join clone} {
                            foreach candidate $candidates {
                                lassign $candidate net distance room points
                                if {$distance > $limit} break
                                if {$kind eq "join"} {
                                    if {!$room || ($port eq $clock_port
                                        && ![points_clear [concat $points [list $point]] memory_outlines])} continue
                                    $iterm connect $net
                                    set joined $net
                                } else {
                                    set joined [clone_leaf $net $iterm $point]
                                    if {$joined eq "NULL"} continue
                                    lappend designs $joined
                                }
                                break
                            }
                            if {$joined ne "NULL"} break
                        }
                        if {$joined ne "NULL"} break
                    }
                    if {$joined eq "NULL"} {
                        $iterm connect $spare_net
                        lappend stranded $iterm
                    } else {
                        lappend moved_flops $iterm
                    }
                }
                if {[llength $stranded]} {
                    set distance [adopt_register $port $spare_net]
                    if {$distance == Inf} {
                        incr left_alone [llength $stranded]
                        continue
                    }
                    incr adopted
                    set adopted_farthest [expr {max($adopted_farthest, $distance)}]
                    lappend designs $spare_net
                } else {
                    remove_idle_buffers $spare_net
                }
            }
        }
    }
    legalize_new_cells
    set farthest 0
    foreach iterm $moved_flops {
        set others [lmap pin [[$iterm getNet] getITerms] { if {$pin eq $iterm} continue; pin_point $pin }]
        set farthest [expr {max($farthest, [distance_to $others [pin_point $iterm]])}]
    }
    puts [format "clock branches: %d spare flops moved to leaves of design registers, farthest %.1f um from a pin\
        of its leaf, %d leaves cloned, %d idle buffers removed" [llength $moved_flops] [microns $farthest] \
        $cloned_leaves $idle_buffers]
    puts [format "clock branches: %d leaves of spare flops took a register of the design, farthest %.1f um away" \
        $adopted [microns $adopted_farthest]]

    # The spare leaf check fails on these.
    puts "clock branches: $left_alone spare flops left on leaves of their own"
}

# ----------------------------------------------------------------
# Balance
# ----------------------------------------------------------------

# A unit is a mouth buffer, a clock gate or a branch root, with the
# registers and memory clock pins below it. Units are delayed by pads
# until the middles of their spans meet those of the latest unit among
# them: the mouths of each gate, the gates of each root, and then all
# branches. A pad chain is of the step cell, and the pad last put in is
# sized to come nearest. Pad delays are learnt as they go in.
set clock_balance_tolerance 0.010
set clock_balance_rounds    16
set pad_step_cell sg13g2_buf_2
#   pad cell        estimated delay (ns), fastest first
set pad_delays {
    sg13g2_buf_16   0.070
    sg13g2_buf_8    0.075
    sg13g2_buf_4    0.085
    sg13g2_buf_2    0.095
    sg13g2_buf_1    0.120
}
set pad_cells [dict keys $pad_delays]

proc tree_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set next "NULL"
            if {[regexp {^sg13g2_buf_} $master]} {
                set next [[$inst findITerm X] getNet]
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                set next [[$inst findITerm Y] getNet]
            } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                set next [[$inst findITerm GCLK] getNet]
            } else {
                lappend found $iterm
            }
            if {$next ne "NULL"} {
                lappend nets $next
            }
        }
    }
    return $found
}

# Gates below a net, not those behind another gate
proc tree_gates {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $inst
            }
        }
    }
    return $found
}

# {min max} of the clock arrival over each unit's loads
proc unit_spans {units} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $::clock_port]] {
        dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
    }
    set spans {}
    dict for {name unit} $units {
        set values {}
        foreach iterm [lindex $unit 2] {
            if {[dict exists $arrivals $iterm]} {
                lappend values [dict get $arrivals $iterm]
            }
        }
        if {[llength $values]} {
            dict set spans $name [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    return $spans
}

proc middle {span} {
    expr {([lindex $span 0] + [lindex $span 1]) / 2.0}
}

# Pads of a unit, the one last put in last, and the step that a pad of
# the step cell was seen to make in each unit
set pads {}
set pad_count 0
set unit_steps {}

# A pad goes in front of a unit's input pin, or behind its output pin
# (a gate's GCLK), where it leaves the gate's own input net as it was.
proc add_pad {name unit cell} {
    lassign $unit inst pin loads point
    set pad [add_cell $cell clock_pad_$::pad_count $point]
    set net [add_net clock_pad_$::pad_count]
    incr ::pad_count
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {[$iterm isOutputSignal]} {
        move_loads [lmap load [$old getITerms] { if {![$load isInputSignal]} continue; set load }] $net
    } else {
        move_loads [list $iterm] $net
    }
    [$pad findITerm A] connect $old
    [$pad findITerm X] connect $net
    dict lappend ::pads $name $pad
}

# The pad last put in goes, and its loads take its input net.
proc remove_pad {name unit} {
    set pad [lindex [dict get $::pads $name] end]
    set input  [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    set loads [lmap load [$output getITerms] { if {![$load isInputSignal]} continue; set load }]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    move_loads $loads $input
    set ::own_cells [lsearch -all -inline -not -exact $::own_cells $pad]
    dict set ::pads $name [lrange [dict get $::pads $name] 0 end-1]
}

proc pad_delay {pad} {
    dict get $::pad_delays [[$pad getMaster] getName]
}

# One step of a unit toward its target; 1 if something changed. Where
# the miss is over 1.5 steps, pads of the step cell go in (four fifths
# of the count, since the step is an estimate) or come out. Else the pad
# next to the unit is sized, added or removed where the estimates say
# that halves the miss. Resizes are noted for learning.
proc pad_step {name unit deficit chained_name resized_name} {
    upvar 1 $chained_name chained $resized_name resized
    set chain [expr {[dict exists $::pads $name] ? [dict get $::pads $name] : {}}]
    set last [lindex $chain end]
    set index [expr {$last eq "" ? -1 : [lsearch -exact $::pad_cells [[$last getMaster] getName]]}]
    set step [expr {[dict exists $::unit_steps $name] ? [dict get $::unit_steps $name] : [dict get $::pad_delays $::pad_step_cell]}]
    if {$deficit > 1.5 * $step} {
        set count [expr {max(1, int(0.8 * $deficit / $step))}]
        for {set pad 0} {$pad < $count} {incr pad} {
            add_pad $name $unit $::pad_step_cell
        }
        dict set chained $name $count
        return 1
    }
    if {$deficit < -1.5 * $step && [llength $chain] > 1} {
        set count [expr {min([llength $chain] - 1, int(-$deficit / $step))}]
        for {set pad 0} {$pad < $count} {incr pad} {
            remove_pad $name $unit
        }
        dict set chained $name [expr {-$count}]
        return 1
    }
    if {abs($deficit) <= $::clock_balance_tolerance} {
        return 0
    }

    # Candidates: each other size of the last pad, one pad more of the
    # fastest size, or one pad less
    set best ""
    set best_miss [expr {abs($deficit)}]
    if {$last ne ""} {
        set current [pad_delay $last]
        foreach cell $::pad_cells {
            set miss [expr {abs($deficit - ([dict get $::pad_delays $cell] - $current))}]
            if {$miss < $best_miss - 0.002} {
                set best [list resize $cell]
                set best_miss $miss
            }
        }
        set miss [expr {abs($deficit + $current)}]
        if {$miss < $best_miss - 0.002} {
            set best [list remove]
            set best_miss $miss
        }
    }
    set fastest [lindex $::pad_cells 0]
    set miss [expr {abs($deficit - [dict get $::pad_delays $fastest])}]
    if {$miss < $best_miss - 0.002} {
        set best [list add $fastest]
    }
    switch [lindex $best 0] {
        resize {
            dict set resized $name [list [[$last getMaster] getName] [lindex $best 1]]
            $last swapMaster [$::database findMaster [lindex $best 1]]
        }
        remove {
            remove_pad $name $unit
        }
        add {
            add_pad $name $unit [lindex $best 1]
        }
        default {
            return 0
        }
    }
    return 1
}

# The routed tree, as the skew check times it, ends earlier than the
# estimate by an amount of its own in each branch. clock_branch_offsets
# gives the estimate's middle less the routed one, for each branch
# whose amount differs from the mean, and the balance aims at the
# routed middles.
if {![info exists clock_branch_offsets]} {
    set clock_branch_offsets {}
}

proc aimed_middle {name span} {
    set offset [expr {[dict exists $::clock_branch_offsets $name] ? [dict get $::clock_branch_offsets $name] : 0.0}]
    expr {[middle $span] - $offset}
}

# Balances units against fixed targets; targets holds each unit's name
# and the name of the span that it is to meet.
proc balance {units targets cells} {
    set ::pad_cells [lmap cell [dict keys $::pad_delays] { if {$cell ni $cells} continue; set cell }]
    set spans [unit_spans $units]
    for {set round 0} {$round < $::clock_balance_rounds} {incr round} {
        set changed 0
        set chained {}
        set resized {}
        dict for {name reference} $targets {
            if {![dict exists $spans $name]} continue
            set deficit [expr {[aimed_middle $reference [dict get $spans $reference]] \
                - [aimed_middle $name [dict get $spans $name]]}]
            incr changed [pad_step $name [dict get $units $name] $deficit chained resized]
        }
        if {!$changed} break
        legalize_new_cells
        set before $spans
        set spans [unit_spans $units]
        set steps {}
        dict for {name count} $chained {
            set measured [expr {([middle [dict get $spans $name]] - [middle [dict get $before $name]]) / $count}]
            if {$measured > 0.01} {
                lappend steps $measured
                dict set ::unit_steps $name $measured
            }
        }
        if {[llength $steps]} {
            dict set ::pad_delays $::pad_step_cell [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
        }
        dict for {name change} $resized {
            lassign $change from to
            set measured [expr {[middle [dict get $spans $name]] - [middle [dict get $before $name]]}]
            dict set ::pad_delays $to [expr {[dict get $::pad_delays $from] + $measured}]
        }
    }
    return $spans
}

proc report_spans {label spans} {
    set lows  [lmap span [dict values $spans] { lindex $span 0 }]
    set highs [lmap span [dict values $spans] { lindex $span 1 }]
    puts [format "clock balance %s: %.3f to %.3f ns, spread %.3f ns" $label \
        [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
        [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]]
    dict for {name span} $spans {
        set count [expr {[dict exists $::pads $name] ? [llength [dict get $::pads $name]] : 0}]
        puts [format "clock balance %s: %-24s %.3f to %.3f ns, %d pads" $label $name {*}$span $count]
    }
}

# The mouths of each gate are balanced against the latest of them. Their
# pads are of the smallest cells, which load the net that they share
# least. Faster pads there made the other mouths later too.
set light_pads {sg13g2_buf_2 sg13g2_buf_1}
proc balance_siblings {label families cells} {
    set units {}
    set targets {}
    foreach family $families {
        foreach {name unit} $family {
            dict set units $name $unit
        }
    }
    if {![dict size $units]} return
    set spans [unit_spans $units]
    foreach family $families {
        set members [lmap {name unit} $family { if {![dict exists $spans $name]} continue; set name }]
        if {[llength $members] < 2} continue
        set latest [lindex $members 0]
        foreach member $members {
            if {[middle [dict get $spans $member]] > [middle [dict get $spans $latest]]} {
                set latest $member
            }
        }
        foreach member $members {
            if {$member ne $latest} {
                dict set targets $member $latest
            }
        }
    }
    report_spans $label [balance $units $targets $cells]
}

set gates {}
dict for {name root} $branch_roots {
    lappend gates {*}[tree_gates [[$root findITerm X] getNet]]
}
set families {}
foreach gate $gates {
    set family {}
    foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set mouth [$iterm getInst]
            if {[string match clock_mouth_* [$mouth getName]]} {
                lappend family [$mouth getName] [list $mouth A [tree_loads $net] [centre $mouth]]
            }
        }
    }
    lappend families $family
}
balance_siblings mouths $families $light_pads

# With clock_balance_gates set, the gates below each root of gates are
# balanced against the latest of them, by pads behind their outputs.
# Each such root drives gates of several units, whose own trees differ
# in depth.
if {[info exists clock_balance_gates] && $clock_balance_gates} {
    set families {}
    dict for {name root} $branch_roots {
        if {![string match *_gates $name]} continue
        set family {}
        foreach gate [tree_gates [[$root findITerm X] getNet]] {
            set output [[$gate findITerm GCLK] getNet]
            lappend family [$gate getName] [list $gate GCLK [tree_loads $output] [centre $gate]]
        }
        lappend families $family
    }
    balance_siblings gates $families [dict keys $pad_delays]
}


# Branches against the latest
# A branch's pads stand halfway between its root and the trunk, well
# inside the spine.
set units [dict map {name root} $branch_roots {
    lassign [centre $root] x y
    if {![string match corridor_foot* $name]} {
        set x [expr {($x + $trunk_x) / 2}]
    }
    list $root A [tree_loads [[$root findITerm X] getNet]] [list $x $y]
}]
set spans [unit_spans $units]
report_spans built $spans
set latest ""
dict for {name span} $spans {
    if {$latest eq "" || [aimed_middle $name $span] > [aimed_middle $latest [dict get $spans $latest]]} {
        set latest $name
    }
}
set targets [dict map {name span} $spans { set latest }]
dict unset targets $latest
balance $units $targets [dict keys $pad_delays]

legalize_new_cells
report_spans balanced [unit_spans $units]
puts "clock balance: step pad [format %.3f [dict get $pad_delays $pad_step_cell]] ns"

# ----------------------------------------------------------------
# Hand-over
# ----------------------------------------------------------------

# A tree cell that the builder or legalization put beside a memory's
# end moves to the middle of its loads, or onto the spine, where that
# clears the nets on both its sides.
proc net_points {net {moved ""} {point ""}} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $moved} {
            lappend points $point
        } else {
            lappend points [pin_point $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        lappend points [list $x $y]
    }
    return $points
}

proc tree_cells {nets} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
                lappend found [$iterm getInst]
            }
        }
    }
    return $found
}

for {set attempt 0} {$attempt < 3} {incr attempt} {
    set moved 0
    foreach inst [tree_cells [tree_nets $clock_net]] {
        set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        set input  [[$inst findITerm A] getNet]
        if {[points_clear [net_points $input] memory_outlines] && [points_clear [net_points $output] memory_outlines]} continue
        set loads [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; pin_point $iterm }]
        lassign [mean_point $loads] x y
        lassign [centre $inst] here_x here_y
        set found ""
        foreach point [list [list $x $y] [list [clamp $here_x [expr {$spine_x0 + $inset}] [expr {$spine_x1 - $inset}]] $here_y] \
                           [list [clamp $x [expr {$spine_x0 + $inset}] [expr {$spine_x1 - $inset}]] $y]] {
            if {[points_clear [net_points $input $inst $point]] && [points_clear [net_points $output $inst $point]]} {
                set found $point
                break
            }
        }
        if {$found eq ""} continue
        set point $found
        set master [$inst getMaster]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
        if {[lsearch -exact $own_cells $inst] < 0} {
            lappend own_cells $inst
        }
        incr moved
    }
    if {!$moved} break
    puts "clock branches: $moved tree cells moved to their loads"
    legalize_new_cells
}

# The trunk, roots, mouths and pads, and the tree built below them, stay
# where they are, since a move off the spine or a channel could make a
# net span a memory. Repair must not undo the balance either.
foreach inst [tree_cells [tree_nets $clock_net]] {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $own_cells { get_cells [$inst getName] }]
set_corner_rc

# Tree nets across a memory, as the crossing check finds them
set crossings 0
foreach net [tree_nets $clock_net] {
    set points [net_points $net]
    if {[llength $points] > 1 && ![points_clear $points memory_outlines]} {
        set xs [lmap point $points { expr {[microns [lindex $point 0]] - $core_x} }]
        set ys [lmap point $points { expr {[microns [lindex $point 1]] - $core_y} }]
        puts [format "clock crossing: %s spans a memory, pins from %.1f %.1f to %.1f %.1f" [$net getName] \
            [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        incr crossings
    }
}
puts "clock crossings: $crossings tree nets of $clock_port span a memory"
