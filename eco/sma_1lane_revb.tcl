# ----------------------------------------------------------------
# sma_1lane_revb.tcl: round limit flag on the derivative's spares
# ----------------------------------------------------------------

# Sourced by the ECO stage on the derivative's closure database. No
# cell is added, moved or resized. Spares take new inputs and drive new
# nets, and the tapped loads move onto those nets. Every term is found
# by its function over the registers it comes from, exactly once, or
# the script stops.

# ----------------------------------------------------------------
# Queries
# ----------------------------------------------------------------

set nets_by_name {}
foreach net [[block] getNets] {
    dict set nets_by_name [plain_name [$net getName]] $net
}
set insts_by_name {}
foreach inst [[block] getInsts] {
    dict set insts_by_name [plain_name [$inst getName]] $inst
}

proc net_named {name} {
    if {![dict exists $::nets_by_name $name]} {
        error "round_limit: no net $name"
    }
    return [dict get $::nets_by_name $name]
}

# The one instance whose name matches the pattern
proc inst_matching {pattern} {
    set found [dict keys $::insts_by_name $pattern]
    if {[llength $found] != 1} {
        error "round_limit: [llength $found] instances match $pattern"
    }
    return [dict get $::insts_by_name [lindex $found 0]]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "round_limit: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    return [string match {sg13g2_buf_*} [master_of $inst]]
}

proc is_inverter {inst} {
    return [string match {sg13g2_inv_*} [master_of $inst]]
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

# Input pins on a net, as {instance pin} pairs
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return $loads
}

# The cell that drives a net, or "" for a port or an open net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    return $pins
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "round_limit: [$inst getName] has no output pin"
}

# The net behind buffers
proc source_net {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer $driver]} {
            return $net
        }
        set net [pin_net $driver A]
    }
}

# The net behind buffers and inverters, and how many inverters
proc trace_back {net} {
    set inversions 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || !([is_buffer $driver] || [is_inverter $driver])} {
            return [list $net $inversions]
        }
        if {[is_inverter $driver]} {
            incr inversions
        }
        set net [pin_net $driver A]
    }
}

# Nets of a D cone by level, buffers not counted. Registers and
# memories end it.
proc cone_levels {net depth} {
    set levels {}
    set frontier [list [source_net $net]]
    for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach node $frontier {
            if {[dict exists $levels $node]} continue
            dict set levels $node $level
            set driver [driver_of $node]
            if {$driver eq "" || [is_sequential $driver]} continue
            foreach pin [input_pins $driver] {
                lappend next [source_net [pin_net $driver $pin]]
            }
        }
        set frontier $next
    }
    return $levels
}

# Output of a two-input cell for the given pin values
proc gate_value {master values} {
    dict with values {}
    switch -regexp -- $master {
        {^sg13g2_and2_}   { return [expr {$A & $B}] }
        {^sg13g2_nand2_}  { return [expr {!($A & $B)}] }
        {^sg13g2_or2_}    { return [expr {$A | $B}] }
        {^sg13g2_nor2_}   { return [expr {!($A | $B)}] }
        {^sg13g2_nor2b_}  { return [expr {!($A | !$B_N)}] }
        {^sg13g2_nand2b_} { return [expr {!(!$A_N & $B)}] }
        {^sg13g2_xor2_}   { return [expr {$A ^ $B}] }
        {^sg13g2_xnor2_}  { return [expr {!($A ^ $B)}] }
    }
    error "round_limit: no function for $master"
}

proc place_of {inst} {
    lassign [centre $inst] x y
    return [list [microns $x] [microns $y]]
}

proc distance {from to} {
    return [expr {hypot([lindex $from 0] - [lindex $to 0], [lindex $from 1] - [lindex $to 1])}]
}

proc mean_place {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [place_of $inst] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Region of a point in um, among the channels that hold spares. A
# point outside them counts to the nearest.
proc region_of {place} {
    lassign $place x y
    set x [expr {$x - $::core_x}]
    set y [expr {$y - $::core_y}]
    set best ""
    set best_gap Inf
    foreach {name x0 y0 x1 y1} $::regions {
        if {$name ni $::spare_channels} continue
        set gap [expr {hypot(max(0.0, $x0 - $x, $x - $x1), max(0.0, $y0 - $y, $y - $y1))}]
        if {$gap < $best_gap} {
            set best $name
            set best_gap $gap
        }
    }
    return $best
}

# ----------------------------------------------------------------
# Spares
# ----------------------------------------------------------------

# Groups by number, each with its cells by kind (flop, tie, nand2_1 ...)
set spare_groups {}
dict for {name inst} $insts_by_name {
    if {[regexp {^spare_([0-9]+)_(.+)$} $name -> group kind]} {
        dict set spare_groups $group $kind $inst
    }
}
if {![dict size $spare_groups]} {
    error "round_limit: no spare groups"
}

proc group_tie_net {group} {
    return [pin_net [dict get $::spare_groups $group tie] [lindex $::spare_tie_low 1]]
}

proc group_of {inst} {
    regexp {^spare_([0-9]+)_} [plain_name [$inst getName]] -> group
    return $group
}

# A gate is free while its output drives nothing, a flop while its D
# input stays on its group's tie. A flop may only be used on a leaf of
# clk without a clock gate above it.
set spares_used {}
proc spare_free {group kind} {
    set inst [dict get $::spare_groups $group $kind]
    if {[dict exists $::spares_used [$inst getName]]} {
        return 0
    }
    if {$kind eq "flop"} {
        return [expr {[pin_net $inst D] eq [group_tie_net $group]}]
    }
    set net [[output_iterm $inst] getNet]
    return [expr {$net eq "NULL" || ![llength [net_loads $net]]}]
}

proc flop_usable {group} {
    if {![spare_free $group flop]} {
        return 0
    }
    set clock [pin_net [dict get $::spare_groups $group flop] CLK]
    return [expr {[clock_root $clock] eq {clk 0}}]
}

# The free spare of a kind nearest to a place in um
proc take_spare {kind place {excluded {}}} {
    set best ""
    set best_distance Inf
    dict for {group cells} $::spare_groups {
        if {$group in $excluded || ![dict exists $cells $kind]} continue
        if {$kind eq "flop" ? ![flop_usable $group] : ![spare_free $group $kind]} continue
        set gap [distance [place_of [dict get $cells $kind]] $place]
        if {$gap < $best_distance} {
            set best [dict get $cells $kind]
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "round_limit: no free spare $kind"
    }
    return $best
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc new_net {name} {
    if {[[block] findNet round_limit_$name] ne "NULL"} {
        error "round_limit: net round_limit_$name exists"
    }
    set net [odb::dbNet_create [block] round_limit_$name]
    lappend ::new_nets $net
    return $net
}

# A spare cell takes its inputs ({pin net ...}) and drives a new net
# named after its function. Returns the new net.
set spare_table {}
proc use_spare {name inst inputs} {
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        connect_pin $inst $pin $net
    }
    set net [new_net $name]
    [output_iterm $inst] connect $net
    dict set ::spares_used [$inst getName] $name
    lappend ::spare_table [list $name $inst $inputs $net]
    return $net
}

proc spare_gate {name kind inputs place} {
    return [use_spare $name [take_spare $kind $place] $inputs]
}

# A flop's D input takes a net, and its Q stays on its scan chain.
proc use_flop {name inst d_net} {
    $inst setDoNotTouch 0
    connect_pin $inst D $d_net
    dict set ::spares_used [$inst getName] $name
    lappend ::spare_table [list $name $inst [list D $d_net] [pin_net $inst Q]]
    return [pin_net $inst Q]
}

# A signal carried by spare buffers, one at each waypoint. Returns the
# net at the far end.
proc carry {name net waypoints} {
    set step 0
    foreach place $waypoints {
        set net [spare_gate ${name}_[incr step] buf_1 [list A $net] $place]
    }
    return $net
}

# ----------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------

# The core reset tree is rooted at the scan bypass mux behind the core
# reset synchronizer, as state[0]'s reset is. A new flop on another
# reset net moves to the nearest net of that tree.
set reset_root [source_net [pin_net [inst_matching {u_resolver.state\[0\]*}] RESET_B]]
set root_mux [driver_of $reset_root]
if {$root_mux eq "" || ![string match {sg13g2_mux2_*} [master_of $root_mux]]} {
    error "round_limit: the core reset tree has no mux at its root"
}
set synchronizer 0
foreach pin {A0 A1} {
    set driver [driver_of [pin_net $root_mux $pin]]
    if {$driver ne "" && [string match {u_core_reset.stage*} [plain_name [$driver getName]]]} {
        incr synchronizer
    }
}
if {$synchronizer != 1} {
    error "round_limit: the core reset mux [$root_mux getName] is not fed by the core synchronizer"
}

set reset_tree {}
set pending [list $reset_root]
while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set reset_tree $net 1
    foreach load [net_loads $net] {
        set inst [lindex $load 0]
        if {[is_buffer $inst]} {
            lappend pending [[output_iterm $inst] getNet]
        }
    }
}
puts "round_limit: core reset tree from [$root_mux getName], [dict size $reset_tree] nets"

# A tree net takes a flop only below the library's default fanout limit.
set reset_fanout_limit 8
set reset_moves {}
proc core_reset {flop} {
    set net [pin_net $flop RESET_B]
    if {[dict exists $::reset_tree $net]} {
        puts "round_limit: reset [$flop getName] on core reset [$net getName] already"
        return
    }
    set place [place_of $flop]
    set best ""
    set best_distance Inf
    foreach candidate [dict keys $::reset_tree] {
        if {[llength [net_loads $candidate]] >= $::reset_fanout_limit} continue
        foreach iterm [$candidate getITerms] {
            set gap [distance [place_of [$iterm getInst]] $place]
            if {$gap < $best_distance} {
                set best $candidate
                set best_distance $gap
            }
        }
    }
    if {$best eq ""} {
        error "round_limit: no core reset net below $::reset_fanout_limit loads for [$flop getName]"
    }
    connect_pin $flop RESET_B $best
    lappend ::reset_moves [list $flop $net $best $best_distance]
    if {$best ni $::new_nets} {
        lappend ::new_nets $best
    }
}

# ----------------------------------------------------------------
# Functions of small cones
# ----------------------------------------------------------------

# Output of a cell by kind, from its input pins
set cell_functions {
    buf      {$A}
    dlygate  {$A}
    inv      {!$A}
    tielo    {0}
    tiehi    {1}
    and2     {$A && $B}
    and3     {$A && $B && $C}
    and4     {$A && $B && $C && $D}
    nand2    {!($A && $B)}
    nand2b   {!(!$A_N && $B)}
    nand3    {!($A && $B && $C)}
    nand3b   {!(!$A_N && $B && $C)}
    nand4    {!($A && $B && $C && $D)}
    or2      {$A || $B}
    or3      {$A || $B || $C}
    or4      {$A || $B || $C || $D}
    nor2     {!($A || $B)}
    nor2b    {!($A || !$B_N)}
    nor3     {!($A || $B || $C)}
    nor4     {!($A || $B || $C || $D)}
    xor2     {$A != $B}
    xnor2    {$A == $B}
    a21o     {($A1 && $A2) || $B1}
    a21oi    {!(($A1 && $A2) || $B1)}
    a22oi    {!(($A1 && $A2) || ($B1 && $B2))}
    a221oi   {!(($A1 && $A2) || ($B1 && $B2) || $C1)}
    o21ai    {!(($A1 || $A2) && $B1)}
    mux2     {$S ? $A1 : $A0}
}

proc cell_kind {inst} {
    set master [master_of $inst]
    if {[regexp {^sg13g2_dlygate} $master]} {
        return dlygate
    }
    if {[regexp {^sg13g2_(tielo|tiehi)$} $master -> kind]} {
        return $kind
    }
    regexp {^sg13g2_(.+)_[0-9]+$} $master -> kind
    return $kind
}

# Value of a net for values of its leaf nets; an error if the cone
# reaches a register, a port or a net that is not a leaf
proc net_value {net values {depth 0}} {
    if {[dict exists $values $net]} {
        return [dict get $values $net]
    }
    set driver [driver_of $net]
    if {$depth > 16 || $driver eq "" || [is_sequential $driver]} {
        error "round_limit: [$net getName] is no function of the leaves"
    }
    set kind [cell_kind $driver]
    if {![dict exists $::cell_functions $kind]} {
        error "round_limit: no function for [master_of $driver]"
    }
    set pins {}
    foreach pin [input_pins $driver] {
        dict set pins $pin [net_value [pin_net $driver $pin] $values [expr {$depth + 1}]]
    }
    dict with pins {
        return [expr [dict get $::cell_functions $kind]]
    }
}

# 1 if the net equals the expression over the named leaves
proc net_is {net leaves expression} {
    set names [dict keys $leaves]
    set count [llength $names]
    for {set code 0} {$code < (1 << $count)} {incr code} {
        set values {}
        set index 0
        foreach name $names {
            set bit [expr {($code >> $index) & 1}]
            set $name $bit
            dict set values [dict get $leaves $name] $bit
            incr index
        }
        if {[catch {net_value $net $values} value]} {
            return 0
        }
        if {$value != [expr $expression]} {
            return 0
        }
    }
    return 1
}

# Nets of a cone that equal the expression, buffers left out
proc nets_equal {root depth leaves expression} {
    set found {}
    foreach net [dict keys [cone_levels $root $depth]] {
        if {$net ni $found && [net_is $net $leaves $expression]} {
            lappend found $net
        }
    }
    return $found
}

proc register_q {pattern} {
    return [pin_net [inst_matching $pattern] Q]
}

# Copies of a net through buffers and inverters, as {net inverted}
proc net_copies {net} {
    set copies [list [list $net 0]]
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item node inverted
        foreach load [net_loads $node] {
            set inst [lindex $load 0]
            if {![is_buffer $inst] && ![is_inverter $inst]} continue
            set copy [list [[output_iterm $inst] getNet] [expr {$inverted ^ [is_inverter $inst]}]]
            lappend copies $copy
            lappend pending $copy
        }
    }
    return $copies
}

# The copy of a net of the given polarity whose driver is nearest
proc nearest_copy {net inverted place} {
    set best ""
    set best_distance Inf
    foreach copy [net_copies $net] {
        lassign $copy node polarity
        if {$polarity != $inverted} continue
        set driver [driver_of $node]
        set gap [distance [place_of $driver] $place]
        if {$gap < $best_distance} {
            set best $node
            set best_distance $gap
        }
    }
    return $best
}

# ----------------------------------------------------------------
# Resolver terms
# ----------------------------------------------------------------

# The table sweep register takes start_sweep, which in STATE_ROUND is
# the exit from the rounds. Its cone must hold round_proposed and the
# state.
set state_leaves {}
foreach bit {0 1 2} {
    dict set state_leaves s$bit [register_q "u_resolver.state\\\[$bit\\\]*"]
}
set sweep_register [inst_matching {u_resolver.table_sweep$*}]
set start_sweep    [pin_net $sweep_register D]
set round_proposed [register_q {u_resolver.round_proposed$*}]
set trailer_sent   [register_q {u_resolver.trailer_sent$*}]
set sweep_cone [cone_levels $start_sweep 8]
foreach {name net} [concat [list round_proposed $round_proposed] $state_leaves] {
    if {![dict exists $sweep_cone $net]} {
        error "round_limit: $name is not in the cone of start_sweep [$start_sweep getName]"
    }
}
if {[driver_of $start_sweep] eq "" || [is_sequential [driver_of $start_sweep]]} {
    error "round_limit: start_sweep is not driven by logic"
}
puts "round_limit: tap start_sweep [$start_sweep getName] ([master_of [driver_of $start_sweep]]),\
    round_proposed [$round_proposed getName]"

# release_event is STATE_SENDING with trailer_sent, the term common to
# both bank release registers
set release_leaves [dict merge $state_leaves [list sent $trailer_sent]]
set release_found {}
foreach bank {0 1} {
    set register [inst_matching "u_resolver.bank_release\\\[$bank\\\]*"]
    foreach net [nets_equal [pin_net $register D] 4 $release_leaves {$s2 && !$s1 && !$s0 && $sent}] {
        dict lappend release_found [source_net $net] $bank
    }
}
set release ""
dict for {net banks} $release_found {
    if {[lsort -unique $banks] eq {0 1}} {
        lappend release $net
    }
}
if {[llength $release] != 1} {
    error "round_limit: [llength $release] release nets common to both bank releases"
}
puts "round_limit: tap release_event [$release getName] ([master_of [driver_of $release]])"

# ----------------------------------------------------------------
# Flag
# ----------------------------------------------------------------

# One flop beside the event control: loaded from round_proposed as the
# table sweep starts, cleared at release
set control_at [mean_place [list $sweep_register [inst_matching {u_resolver.round_proposed$*}] \
    [inst_matching {u_resolver.state\[0\]*}]]]
set flag_flop [take_spare flop $control_at]
set flag [pin_net $flag_flop Q]
set flag_at [place_of $flag_flop]
set kept     [spare_gate load mux2_1 [list S $start_sweep A0 $flag A1 $round_proposed] $flag_at]
set kept_n   [spare_gate load_n inv_1 [list A $kept] $flag_at]
set release_near [nearest_copy $release 0 $flag_at]
set flag_next [spare_gate next nor2_1 [list A $release_near B $kept_n] $flag_at]
use_flop flag $flag_flop $flag_next
lappend new_nets $flag
core_reset $flag_flop
puts [format "round_limit: flag flop %s at %.1f %.1f um, %.1f um from the event control" \
    [$flag_flop getName] {*}$flag_at [distance $flag_at $control_at]]

# ----------------------------------------------------------------
# Trailer select
# ----------------------------------------------------------------

# Level of the trailer state (state == 3) on a net, or "" if the net
# does not follow it
proc trailer_level {net} {
    if {[net_is $net $::state_leaves {!$s2 && $s1 && $s0}]} {
        return 1
    }
    if {[net_is $net $::state_leaves {!(!$s2 && $s1 && $s0)}]} {
        return 0
    }
    return ""
}

# A two-input gate with one input on the trailer state: that pin and
# its level in the trailer state, or ""
proc select_pin {net} {
    set gate [driver_of $net]
    if {$gate eq "" || [is_sequential $gate]} {
        return ""
    }
    set pins [input_pins $gate]
    if {[llength $pins] != 2} {
        return ""
    }
    set found {}
    foreach pin $pins {
        set level [trailer_level [pin_net $gate $pin]]
        if {$level ne ""} {
            lappend found $pin $level
        }
    }
    if {[llength $found] != 2} {
        return ""
    }
    return $found
}

# The select gives 0 in the trailer state and passes the match bit
# outside it
proc check_select {net} {
    set gate [driver_of $net]
    lassign [select_pin $net] pin level
    set other [lindex [lsearch -all -inline -not -exact [input_pins $gate] $pin] 0]
    set leaves [list state [pin_net $gate $pin] bit [pin_net $gate $other]]
    set trailer [expr {$level ? {$state} : {!$state}}]
    if {![net_is $net $leaves "$trailer ? 0 : \$bit"]} {
        error "round_limit: [$gate getName] ([master_of $gate]) is no trailer select"
    }
}

set cone_depth 6
set taps {}
set cones {}
foreach register {out_data skid_data} {
    set inst [inst_matching "u_resolver.u_match_skid.$register\\\[10\\\]*"]
    set levels [cone_levels [pin_net $inst D] $cone_depth]
    lappend cones $levels
    set nearest Inf
    set found {}
    dict for {net level} $levels {
        if {[select_pin $net] eq ""} continue
        if {$level < $nearest} {
            set nearest $level
            set found {}
        }
        if {$level == $nearest} {
            lappend found $net
        }
    }
    if {[llength $found] != 1} {
        error "round_limit: [llength $found] trailer selects in the cone of $register\[10\]"
    }
    if {[lindex $found 0] ni $taps} {
        lappend taps [lindex $found 0]
    }
}
foreach net $taps {
    check_select $net
    foreach load [net_loads $net] {
        set load_net [[output_iterm [lindex $load 0]] getNet]
        set inside 0
        foreach levels $cones {
            if {[dict exists $levels [source_net $load_net]]} {
                set inside 1
            }
        }
        if {!$inside} {
            error "round_limit: [$net getName] drives [[lindex $load 0] getName] outside the skid"
        }
    }
}

# A MUX2 beside each select gives the flag in the trailer state.
foreach net $taps {
    set gate [driver_of $net]
    lassign [select_pin $net] pin level
    set loads [net_loads $net]
    set name trailer10
    if {[llength $taps] > 1} {
        append name _[string trimleft [plain_name [$gate getName]] u_resolver.]
    }
    set selected [spare_gate $name mux2_1 [list S [pin_net $gate $pin] A[expr {!$level}] $net A$level $flag] \
        [place_of $gate]]
    foreach load $loads {
        connect_pin {*}$load $selected
    }
    puts [format "round_limit: tap bit 10 select %s (%s), trailer pin %s high %s, %d loads moved" \
        [$gate getName] [master_of $gate] $pin [expr {$level ? "in" : "outside"}] [llength $loads]]
}

# ----------------------------------------------------------------
# Register unit terms
# ----------------------------------------------------------------

# write_status and the STATUS read select, found beside LIST_OVERFLOW
# (bit 5): its clear pairs write_status with access_data[5], and its
# read term pairs the select with the sticky bit.
set register_leaves {}
foreach bit {0 1 2} {
    dict set register_leaves s$bit [register_q "u_regs.state\\\[$bit\\\]*"]
}
foreach bit {0 1 2 3 4 5} {
    dict set register_leaves a$bit [register_q "u_regs.access_address\\\[$bit\\\]*"]
}
set status_term {!$s2 && !$s1 && $s0 && !$a5 && !$a4 && !$a3 && !$a2 && !$a1 && !$a0}
set overflow_register [inst_matching {u_regs.list_overflow$*}]
set write_leaves [dict merge $register_leaves [list write [register_q {u_regs.access_write$*}]]]
set write_status [lsort -unique [lmap net [nets_equal [pin_net $overflow_register D] 4 $write_leaves \
    "$status_term && \$write"] {source_net $net}]]
if {[llength $write_status] != 1} {
    error "round_limit: [llength $write_status] write_status nets in the cone of list_overflow"
}
set read_register [inst_matching {u_regs.core_read_data\[5\]*}]
set status_select [lsort -unique [lmap net [nets_equal [pin_net $read_register D] 4 $register_leaves \
    $status_term] {source_net $net}]]
if {[llength $status_select] != 1} {
    error "round_limit: [llength $status_select] STATUS selects in the cone of core_read_data\[5\]"
}
set clear_data [register_q {u_regs.access_data\[6\]*}]
puts "round_limit: tap write_status [$write_status getName], STATUS select [$status_select getName],\
    access_data\[6\] [$clear_data getName]"

# ----------------------------------------------------------------
# Crossing to the register unit
# ----------------------------------------------------------------

# The sticky flop stands beside LIST_OVERFLOW. The flag climbs from B3
# through the corridor beside the candidate memories, which block
# Metal1 to Metal4, on spare buffers at most 250 um apart.
set sticky_flop [take_spare flop [place_of $overflow_register] [list [group_of $flag_flop]]]
set sticky [pin_net $sticky_flop Q]
set sticky_at [place_of $sticky_flop]

proc region_box {name} {
    set at [lsearch -exact $::regions $name]
    lassign [lrange $::regions $at+1 $at+4] x0 y0 x1 y1
    return [list [expr {$::core_x + $x0}] [expr {$::core_y + $y0}] [expr {$::core_x + $x1}] [expr {$::core_y + $y1}]]
}

set waypoint_step 250.0
set crossing_x    615.68
set corridor_x [expr {$core_x + $crossing_x}]
lassign [region_box B1] - b1_y0
set crossing_corners [list $flag_at [list $corridor_x [lindex $flag_at 1]] [list $corridor_x [expr {$b1_y0 + 30.0}]] $sticky_at]
set points {}
foreach from [lrange $crossing_corners 0 end-1] to [lrange $crossing_corners 1 end] {
    set length [distance $from $to]
    set steps [expr {max(1, int(ceil($length / $waypoint_step)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        lappend points [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
                             [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
    }
}
set flag_far [carry flag $flag [lrange $points 0 end-1]]

# ----------------------------------------------------------------
# Sticky bit
# ----------------------------------------------------------------

# Set from trailer_sent with the flag, held unless write_status clears
# it with data bit 6, and a set wins over a clear:
# D = NAND2(NAND2(Q, NAND2(write_status, data6)), NAND2(sent, flag))
set sent_near [nearest_copy $trailer_sent 0 $sticky_at]
set sent_inverted [nearest_copy $trailer_sent 1 $sticky_at]
set sent_gap [expr {$sent_near eq "" ? Inf : [distance [place_of [driver_of $sent_near]] $sticky_at]}]
if {$sent_inverted ne "" && $sent_gap > [distance [place_of [driver_of $sent_inverted]] $sticky_at] + 100.0} {
    set sent_near [spare_gate sent inv_1 [list A $sent_inverted] $sticky_at]
}
puts "round_limit: tap trailer_sent [$sent_near getName]"
set clear_n [spare_gate clear_n nand2_1 [list A $write_status B $clear_data] $sticky_at]
set hold_n  [spare_gate hold_n nand2_1 [list A $sticky B $clear_n] $sticky_at]
set set_n   [spare_gate set_n nand2_1 [list A $sent_near B $flag_far] $sticky_at]
set sticky_next [spare_gate sticky_next nand2_1 [list A $hold_n B $set_n] $sticky_at]
use_flop sticky $sticky_flop $sticky_next
lappend new_nets $sticky
core_reset $sticky_flop

# STATUS bit 6 is read through core_read_data[6], whose D takes the
# select with the sticky bit ORed in.
set read6_register [inst_matching {u_regs.core_read_data\[6\]*}]
set read6_at [place_of $read6_register]
set read6_old [pin_net $read6_register D]
set read6_n [spare_gate read6_n a21oi_1 [list A1 $status_select A2 $sticky B1 $read6_old] $read6_at]
set read6 [spare_gate read6 inv_1 [list A $read6_n] $read6_at]
connect_pin $read6_register D $read6
puts [format "round_limit: sticky flop %s at %.1f %.1f um, %.1f um from list_overflow; read into %s" \
    [$sticky_flop getName] {*}$sticky_at [distance $sticky_at [place_of $overflow_register]] [$read6_register getName]]

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

puts [format "round_limit: %-18s %-18s %-18s %-8s %17s  %s" function spare type region place "inputs -> output"]
foreach row $spare_table {
    lassign $row name inst inputs net
    set place [place_of $inst]
    set pins [join [lmap {pin input} $inputs {format "%s=%s" $pin [$input getName]}] " "]
    puts [format "round_limit: %-18s %-18s %-18s %-8s %8.2f %8.2f  %s -> %s" $name [$inst getName] [master_of $inst] \
        [region_of $place] {*}$place $pins [$net getName]]
}
foreach move $reset_moves {
    lassign $move flop from to gap
    puts [format "round_limit: reset %s from %s to core reset %s, nearest pin %.1f um" [$flop getName] \
        [$from getName] [$to getName] $gap]
}

# Free spares by kind and region. Groups far from a free-running
# register carry no flop.
set kinds {}
dict for {group cells} $spare_groups {
    set kinds [lsort -unique [concat $kinds [dict keys $cells]]]
}
set kinds [lsearch -all -inline -not -exact $kinds tie]
set free {}
set clock_flops 0
set other_flops 0
dict for {group cells} $spare_groups {
    set region [region_of [place_of [dict get $cells tie]]]
    foreach kind $kinds {
        dict incr free $kind,$region 0
        if {[dict exists $cells $kind] && [spare_free $group $kind]} {
            dict incr free $kind,$region
        }
    }
    if {[dict exists $cells flop]} {
        if {[flop_usable $group]} {
            incr clock_flops
        } elseif {[spare_free $group flop]} {
            incr other_flops
        }
    }
}
puts [format "round_limit: free %-8s %s %9s" kind [join [lmap region $spare_channels {format %9s $region}] ""] total]
foreach kind $kinds {
    set row {}
    set total 0
    foreach region $spare_channels {
        set count 0
        if {[dict exists $free $kind,$region]} {
            set count [dict get $free $kind,$region]
        }
        lappend row [format %9d $count]
        incr total $count
    }
    puts [format "round_limit: free %-8s %s %9d" $kind [join $row ""] $total]
}
puts "round_limit: $clock_flops free flops on leaves of clk, $other_flops free flops on other clocks"
puts "round_limit: [dict size $spares_used] spares used, [llength $taps] trailer taps,\
    [llength $reset_moves] resets moved, [llength $new_nets] nets reported"
