# ----------------------------------------------------------------
# revd.tcl: rev D tie-break and proposer count on spares
# ----------------------------------------------------------------

# Sourced by the ECO stage on rev C's routed database. No cell is added,
# moved or resized. Spares take new inputs and drive new nets, and the
# tapped loads move onto those nets.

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
        error "revd: no net $name"
    }
    return [dict get $::nets_by_name $name]
}

# The one instance whose name matches the pattern
proc inst_matching {pattern} {
    set found [dict keys $::insts_by_name $pattern]
    if {[llength $found] != 1} {
        error "revd: [llength $found] instances match $pattern"
    }
    return [dict get $::insts_by_name [lindex $found 0]]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "revd: [$inst getName]/$pin is not connected"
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
    error "revd: [$inst getName] has no output pin"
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
    error "revd: no function for $master"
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
    error "revd: no spare groups"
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
        error "revd: no free spare $kind"
    }
    return $best
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc new_net {name} {
    if {[[block] findNet revd_$name] ne "NULL"} {
        error "revd: net revd_$name exists"
    }
    set net [odb::dbNet_create [block] revd_$name]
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

# Waypoints from the resolver to a place in B3, 250 um apart at most,
# at the west end of B3 and then along its middle. B3 runs between the
# candidate memories, so the crossing needs no detour.
set waypoint_step 250.0
proc b3_waypoints {to_x} {
    set at [lsearch -exact $::regions B3]
    lassign [lrange $::regions $at+1 $at+4] x0 y0 x1 y1
    set y [expr {$::core_y + ($y0 + $y1) / 2.0}]
    set x [expr {$::core_x + $x0 + 15.0}]
    set steps [expr {max(1, int(ceil(($to_x - $x) / $::waypoint_step)))}]
    set length [expr {($to_x - $x) / $steps}]
    set points {}
    for {set step 0} {$step < $steps} {incr step} {
        lappend points [list [expr {$x + $step * $length}] $y]
    }
    return $points
}

# ----------------------------------------------------------------
# Tie-break
# ----------------------------------------------------------------

# index_lower feeds only the stations compare of bit 0, a NAND2 and an
# OAI21 that each pair it with compare_stations[0]. Held low, they give
# tie_win = stations_greater.
set compare u_resolver.u_compare
set index_lower [net_named $compare.index_lower]
set stations_0  [net_named $compare.compare_stations\[0\]]
set lower_driver [driver_of $index_lower]
if {$lower_driver eq "" || ![string match {sg13g2_or3_*} [master_of $lower_driver]]} {
    error "revd: index_lower is not driven by an OR3"
}
set lower_loads [net_loads $index_lower]
set found {}
foreach load $lower_loads {
    lassign $load inst pin
    set master [master_of $inst]
    if {[string match {sg13g2_nand2_*} $master] && $pin in {A B}} {
        set other [expr {$pin eq "A" ? "B" : "A"}]
    } elseif {[string match {sg13g2_o21ai_*} $master] && $pin in {A1 A2}} {
        set other [expr {$pin eq "A1" ? "A2" : "A1"}]
    } else {
        continue
    }
    if {[pin_net $inst $other] eq $stations_0} {
        lappend found [regsub {_[0-9]+$} [regsub {^sg13g2_} $master ""] ""]
    }
}
if {[llength $lower_loads] != 2 || [lsort $found] ne {nand2 o21ai}} {
    error "revd: index_lower has [llength $lower_loads] loads, [llength $found] of them as expected"
}
set loads_at [mean_place [lmap load $lower_loads {lindex $load 0}]]
set tie_low ""
set best_distance Inf
dict for {group cells} $spare_groups {
    set gap [distance [place_of [dict get $cells tie]] $loads_at]
    if {$gap < $best_distance} {
        set tie_low [group_tie_net $group]
        set best_distance $gap
    }
}
foreach load $lower_loads {
    lassign $load inst pin
    connect_pin $inst $pin $tie_low
    puts "revd: tap index_lower load [$inst getName]/$pin ([master_of $inst]) to [$tie_low getName]"
}
lappend new_nets $tie_low

# ----------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------

# The core reset tree is rooted at the scan bypass mux behind the core
# reset synchronizer, as state[0]'s reset is. A new flop on another
# reset net moves to the nearest net of that tree.
set reset_root [source_net [pin_net [inst_matching {u_resolver.state\[0\]*}] RESET_B]]
set root_mux [driver_of $reset_root]
if {$root_mux eq "" || ![string match {sg13g2_mux2_*} [master_of $root_mux]]} {
    error "revd: the core reset tree has no mux at its root"
}
set synchronizer 0
foreach pin {A0 A1} {
    set driver [driver_of [pin_net $root_mux $pin]]
    if {$driver ne "" && [string match {u_core_reset.stage*} [plain_name [$driver getName]]]} {
        incr synchronizer
    }
}
if {$synchronizer != 1} {
    error "revd: the core reset mux [$root_mux getName] is not fed by the core synchronizer"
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
puts "revd: core reset tree from [$root_mux getName], [dict size $reset_tree] nets"

# A tree net takes a flop only below the library's default fanout limit.
set reset_fanout_limit 8
set reset_moves {}
proc core_reset {flop} {
    set net [pin_net $flop RESET_B]
    if {[dict exists $::reset_tree $net]} {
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
        error "revd: no core reset net below $::reset_fanout_limit loads for [$flop getName]"
    }
    connect_pin $flop RESET_B $best
    lappend ::reset_moves [list $flop $net $best $best_distance]
    if {$best ni $::new_nets} {
        lappend ::new_nets $best
    }
}

# ----------------------------------------------------------------
# Increment pulse
# ----------------------------------------------------------------

# read_valid takes proposal_valid, so its D net is proposal_valid.
set read_valid [inst_matching "$compare.read_valid\$*"]
set round_0    [inst_matching {u_resolver.round_number\[0\]*}]
set round_1    [inst_matching {u_resolver.round_number\[1\]*}]
set proposal_valid [pin_net $read_valid D]
if {[driver_of $proposal_valid] eq "" || [is_sequential [driver_of $proposal_valid]]} {
    error "revd: read_valid's D input is not driven by logic"
}
puts "revd: tap proposal_valid [$proposal_valid getName], round_number [[pin_net $round_0 Q] getName]\
    [[pin_net $round_1 Q] getName]"

set resolver_at [mean_place [list $read_valid $round_0 $round_1]]
set first_round [spare_gate first_round nor2_1 [list A [pin_net $round_0 Q] B [pin_net $round_1 Q]] $resolver_at]
set pulse_n     [spare_gate pulse_n nand2_1 [list A $first_round B $proposal_valid] $resolver_at]
set pulse_next  [spare_gate pulse_next inv_1 [list A $pulse_n] $resolver_at]
set pulse_flop  [take_spare flop $resolver_at]
set pulse       [use_flop proposer_pulse $pulse_flop $pulse_next]
core_reset $pulse_flop

# ----------------------------------------------------------------
# Count flops
# ----------------------------------------------------------------

# One group a bit, nearest to the east output register's trailer bits
set output_bits {}
foreach bit {11 12 13 14 15 16 17 18} {
    lappend output_bits [inst_matching "u_resolver.u_match_skid.out_data\\\[$bit\\\]*"]
}
set output_at [mean_place $output_bits]

set candidates {}
dict for {group cells} $spare_groups {
    if {![flop_usable $group]} continue
    set ready 1
    foreach kind {xor2_1 nor2_1 nand2_1 inv_1} {
        if {![spare_free $group $kind]} {
            set ready 0
        }
    }
    if {$ready} {
        lappend candidates [list $group [distance [place_of [dict get $cells flop]] $output_at]]
    }
}
set count_groups [lmap candidate [lrange [lsort -real -index 1 $candidates] 0 7] {lindex $candidate 0}]
if {[llength $count_groups] != 8} {
    error "revd: [llength $count_groups] spare groups free for the count"
}
set east_flop [take_spare flop $output_at $count_groups]

# Bits follow each other from the pulse's east flop, each to the
# nearest group left, so the carry runs a short path.
set order {}
set last [place_of $east_flop]
set left $count_groups
while {[llength $left]} {
    set best ""
    set best_distance Inf
    foreach group $left {
        set gap [distance [place_of [dict get $spare_groups $group flop]] $last]
        if {$gap < $best_distance} {
            set best $group
            set best_distance $gap
        }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set last [place_of [dict get $spare_groups $best flop]]
}
set count_groups $order

# ----------------------------------------------------------------
# Crossing to B3
# ----------------------------------------------------------------

# The pulse is registered again beside the count.
set east_at [place_of $east_flop]
set pulse_far [carry pulse $pulse [b3_waypoints [lindex $east_at 0]]]
set pulse_east [use_flop proposer_pulse_east $east_flop $pulse_far]
core_reset $east_flop

# ----------------------------------------------------------------
# Release
# ----------------------------------------------------------------

# bank_release[0] and [1] take NOR2s of a bank copy and one common net,
# the inverted release_event, whose inverter's input is the release.
set release_gates {}
foreach bank {0 1} {
    set register [inst_matching "u_resolver.bank_release\\\[$bank\\\]*"]
    set gate [driver_of [pin_net $register D]]
    if {$gate eq "" || ![string match {sg13g2_nor2_*} [master_of $gate]]} {
        error "revd: bank_release\[$bank\] is not driven by a NOR2"
    }
    lappend release_gates $gate
}
set common {}
foreach pin {A B} {
    foreach other {A B} {
        if {[pin_net [lindex $release_gates 0] $pin] eq [pin_net [lindex $release_gates 1] $other]} {
            lappend common [pin_net [lindex $release_gates 0] $pin]
        }
    }
}
if {[llength $common] != 1} {
    error "revd: the bank release NOR2s share [llength $common] inputs"
}
set bank_register [inst_matching {u_resolver.bank$*}]
foreach gate $release_gates {
    foreach pin {A B} {
        set net [pin_net $gate $pin]
        if {$net eq [lindex $common 0]} continue
        set source [lindex [trace_back $net] 0]
        if {[driver_of $source] ne $bank_register} {
            error "revd: [$gate getName]/$pin is not a copy of the bank register"
        }
    }
}
set release_n [lindex $common 0]
set release_inverter [driver_of $release_n]
if {$release_inverter ne "" && [is_inverter $release_inverter]} {
    set release [pin_net $release_inverter A]
} else {
    set release [spare_gate release inv_1 [list A $release_n] [place_of [lindex $release_gates 0]]]
}

# The release is formed from trailer_sent.
set sent_register [inst_matching {u_resolver.trailer_sent$*}]
set release_driver [driver_of $release]
set from_sent 0
foreach pin [input_pins $release_driver] {
    if {[driver_of [lindex [trace_back [pin_net $release_driver $pin]] 0]] eq $sent_register} {
        incr from_sent
    }
}
if {$from_sent != 1} {
    error "revd: release [$release getName] is not formed from trailer_sent"
}
puts "revd: tap release_event [$release getName] ([master_of $release_driver]), inverted [$release_n getName]"

# The last buffer stands among the count groups and drives every bit.
set count_at [mean_place [lmap group $count_groups {dict get $spare_groups $group flop}]]
set clear [carry clear $release [concat [b3_waypoints [lindex $count_at 0]] [list $count_at]]]

# ----------------------------------------------------------------
# Count
# ----------------------------------------------------------------

# Each bit takes NOR2(clear, XOR2(count, carry_n)), which is 0 at the
# release and count plus the east pulse otherwise. The carry ripples
# through a NAND2 and an INV a bit.
set counts {}
set carry_p $pulse_east
set carry_n ""
for {set bit 0} {$bit < 8} {incr bit} {
    set group [lindex $count_groups $bit]
    set cells [dict get $spare_groups $group]
    set flop [dict get $cells flop]
    set count [pin_net $flop Q]
    lappend counts $count
    if {$bit == 0} {
        set carry_n [use_spare carry_n0 [dict get $cells inv_1] [list A $pulse_east]]
    } elseif {$bit < 7} {
        set carry_p [use_spare carry$bit [dict get $cells inv_1] [list A $carry_n]]
    }
    set toggle_n [use_spare toggle_n$bit [dict get $cells xor2_1] [list A $count B $carry_n]]
    set next [use_spare count_next$bit [dict get $cells nor2_1] [list A $clear B $toggle_n]]
    if {$bit < 7} {
        set carry_n [use_spare carry_n[expr {$bit + 1}] [dict get $cells nand2_1] [list A $carry_p B $count]]
    }
    use_flop count$bit $flop $next
    core_reset $flop
}

# ----------------------------------------------------------------
# Trailer select
# ----------------------------------------------------------------

# The trailer state (state == 3) is decoded by an AND2 and a NAND2 of
# the same decode net and state[1].
set state_0 [pin_net [inst_matching {u_resolver.state\[0\]*}] Q]
set state_1 [pin_net [inst_matching {u_resolver.state\[1\]*}] Q]
set state_2 [pin_net [inst_matching {u_resolver.state\[2\]*}] Q]
set decode_pairs {}
foreach load [net_loads $state_1] {
    lassign $load inst pin
    if {![regexp {^sg13g2_(and2|nand2)_} [master_of $inst] -> kind] || $pin ni {A B}} continue
    dict lappend decode_pairs [pin_net $inst [expr {$pin eq "A" ? "B" : "A"}]] [list $kind $inst]
}
set trailer_nets {}
dict for {decode gates} $decode_pairs {
    if {[lsort [lmap gate $gates {lindex $gate 0}]] ne {and2 nand2}} continue
    set decoder [driver_of $decode]
    if {$decoder eq "" || ![string match {sg13g2_nor2b_*} [master_of $decoder]]
        || [source_net [pin_net $decoder A]] ne $state_2 || [source_net [pin_net $decoder B_N]] ne $state_0} {
        continue
    }
    foreach gate $gates {
        lassign $gate kind inst
        dict set trailer_nets [[output_iterm $inst] getNet] [expr {$kind eq "and2"}]
    }
}
if {[dict size $trailer_nets] != 2} {
    error "revd: [expr {[dict size $trailer_nets] / 2}] trailer state decodes found"
}
puts "revd: trailer state [join [lmap net [dict keys $trailer_nets] {$net getName}] ", "]"

# Level of the trailer state on a net (1 high in the trailer state), or
# "" if the net is no copy of it
proc trailer_level {net} {
    lassign [trace_back $net] source inversions
    if {![dict exists $::trailer_nets $source]} {
        return ""
    }
    return [expr {[dict get $::trailer_nets $source] ^ ($inversions % 2)}]
}

# A two-input gate with one input from the trailer state: returns that
# pin and its level in the trailer state, or "".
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

# A select passes the match bit outside the trailer state and gives 0
# in it, which is rev C's trailer bit.
proc check_select {net} {
    set gate [driver_of $net]
    lassign [select_pin $net] pin level
    set other [lindex [lsearch -all -inline -not -exact [input_pins $gate] $pin] 0]
    set master [master_of $gate]
    if {[gate_value $master [list $pin $level $other 0]] || [gate_value $master [list $pin $level $other 1]]
        || [gate_value $master [list $pin [expr {!$level}] $other 0]]
           == [gate_value $master [list $pin [expr {!$level}] $other 1]]} {
        error "revd: [$gate getName] ([master_of $gate]) is no trailer select"
    }
}

set cone_depth 6
set taps {}
foreach bit {11 12 13 14 15 16 17 18} {
    set bit_taps {}
    set bit_cones {}
    foreach register {out_data skid_data} {
        set inst [inst_matching "u_resolver.u_match_skid.$register\\\[$bit\\\]*"]
        set levels [cone_levels [pin_net $inst D] $cone_depth]
        lappend bit_cones $levels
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
            error "revd: [llength $found] trailer selects in the cone of $register\[$bit\]"
        }
        if {[lindex $found 0] ni $bit_taps} {
            lappend bit_taps [lindex $found 0]
        }
    }

    # Each load of a tapped net lies in one of the two cones.
    foreach net $bit_taps {
        check_select $net
        foreach load [net_loads $net] {
            set load_net [[output_iterm [lindex $load 0]] getNet]
            set inside 0
            foreach levels $bit_cones {
                if {[dict exists $levels [source_net $load_net]]} {
                    set inside 1
                }
            }
            if {!$inside} {
                error "revd: [$net getName] of bit $bit drives [[lindex $load 0] getName] outside the skid"
            }
        }
        lappend taps [list $bit $net]
    }
}
if {[llength $taps] ni {8 16}} {
    error "revd: [llength $taps] trailer select taps"
}

# A MUX2 beside each select gives the count in the trailer state.
foreach tap $taps {
    lassign $tap bit net
    set gate [driver_of $net]
    lassign [select_pin $net] pin level
    set state [pin_net $gate $pin]
    set count [lindex $counts [expr {$bit - 11}]]
    set loads [net_loads $net]
    set inputs [list S $state A[expr {!$level}] $net A$level $count]
    set name trailer$bit
    if {[llength $taps] == 16} {
        append name _[string trimleft [plain_name [$gate getName]] u_resolver.]
    }
    set selected [spare_gate $name mux2_1 $inputs [place_of $gate]]
    foreach load $loads {
        connect_pin {*}$load $selected
    }
    puts [format "revd: tap bit %d select %s (%s), trailer pin %s high %s, %d loads moved" $bit \
        [$gate getName] [master_of $gate] $pin [expr {$level ? "in" : "outside"}] [llength $loads]]
}

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

puts [format "revd: %-18s %-18s %-18s %-8s %17s  %s" function spare type region place "inputs -> output"]
foreach row $spare_table {
    lassign $row name inst inputs net
    set place [place_of $inst]
    set pins [join [lmap {pin input} $inputs {format "%s=%s" $pin [$input getName]}] " "]
    puts [format "revd: %-18s %-18s %-18s %-8s %8.2f %8.2f  %s -> %s" $name [$inst getName] [master_of $inst] \
        [region_of $place] {*}$place $pins [$net getName]]
}
foreach move $reset_moves {
    lassign $move flop from to gap
    puts [format "revd: reset %s from %s to core reset %s, nearest pin %.1f um" [$flop getName] \
        [$from getName] [$to getName] $gap]
}

# Free spares by kind and region
set kinds [lsort [dict keys [dict get $spare_groups [lindex [dict keys $spare_groups] 0]]]]
set kinds [lsearch -all -inline -not -exact $kinds tie]
set free {}
set clock_flops 0
dict for {group cells} $spare_groups {
    set region [region_of [place_of [dict get $cells flop]]]
    foreach kind $kinds {
        dict incr free $kind,$region 0
        if {[spare_free $group $kind]} {
            dict incr free $kind,$region
        }
    }
    if {[flop_usable $group]} {
        incr clock_flops
    }
}
puts [format "revd: free %-8s %s %9s" kind [join [lmap region $spare_channels {format %9s $region}] ""] total]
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
    puts [format "revd: free %-8s %s %9d" $kind [join $row ""] $total]
}
puts "revd: $clock_flops free flops on leaves of clk"
puts "revd: [dict size $spares_used] spares used, [llength $taps] trailer taps,\
    [llength $reset_moves] resets moved, [llength $new_nets] nets reported"
