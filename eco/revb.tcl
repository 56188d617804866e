# ----------------------------------------------------------------
# revb.tcl: rev B tie-break and sticky bit on spare cells
# ----------------------------------------------------------------

# Sourced by the ECO stage on rev A's routed database. Every cell stays
# where it is: spares take new inputs and drive new nets, and the named
# loads move onto those nets.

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
        error "revb: no net $name"
    }
    return [dict get $::nets_by_name $name]
}

# The one instance whose name matches the pattern
proc inst_matching {pattern} {
    set found [dict keys $::insts_by_name $pattern]
    if {[llength $found] != 1} {
        error "revb: [llength $found] instances match $pattern"
    }
    return [dict get $::insts_by_name [lindex $found 0]]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "revb: [$inst getName]/$pin is not connected"
    }
    return $net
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

proc inst_of_net {net} {
    return [net_driver $net]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "revb: net [$net getName] has no driving cell"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Through buffers and inverters the same signal may stand on several
# nets; each counts as the signal.
proc net_and_copies {net} {
    set found [list $net]
    foreach load [net_loads $net] {
        lassign $load inst pin
        if {[string match {sg13g2_buf_*} [master_of $inst]]} {
            lappend found {*}[net_and_copies [pin_net $inst X]]
        }
    }
    return $found
}

# ----------------------------------------------------------------
# Spares
# ----------------------------------------------------------------

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "revb: [$inst getName] has no output pin"
}

proc spare_centre {inst} {
    lassign [centre $inst] x y
    return [list [microns $x] [microns $y]]
}

# The free spare of a type nearest to a point in um. A spare is free
# while its output drives nothing.
set spares_used {}
proc take_spare {type x y} {
    set best ""
    set best_distance Inf
    dict for {name inst} $::insts_by_name {
        if {![regexp "^spare_\[0-9\]+_$type\$" $name]} continue
        if {[dict exists $::spares_used $name]} continue
        if {[[output_iterm $inst] getNet] ne "NULL"} continue
        lassign [spare_centre $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "revb: no free spare $type"
    }
    dict set ::spares_used [$best getName] $best_distance
    return $best
}

# Centre of the pins that a new cell joins, in um
proc pins_centre {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign $pin inst name
        lassign [spare_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] \
                 [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
}

# One spare gate: its inputs join existing nets, and its output drives
# a new net named after the gate. Returns the new net.
#   inputs: {pin net ...}   near: {instance pin} pairs that set its place
set touched_nets {}
set new_nets {}
proc spare_gate {name type inputs near} {
    if {[llength $near] == 2 && [string is double -strict [lindex $near 0]]} {
        lassign $near x y
    } else {
        lassign [pins_centre $near] x y
    }
    set inst [take_spare $type $x $y]
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        connect_pin $inst $pin $net
    }
    set net [odb::dbNet_create [block] revb_$name]
    [output_iterm $inst] connect $net
    dict set ::touched_nets [$net getName] 1
    lappend ::new_nets $net
    lassign [spare_centre $inst] sx sy
    puts [format "revb: %-8s %-16s at %8.2f %8.2f drives %s" $name [$inst getName] $sx $sy [$net getName]]
    dict set ::gate_places [$net getName] [list $sx $sy]
    return $net
}

# Place of the spare that drives a new net, in um
proc gate_place {net} {
    return [dict get $::gate_places [$net getName]]
}

# A signal carried by spare buffers, one at each waypoint (x y in um).
# Returns the net at the far end.
proc carry {name net waypoints} {
    set step 0
    foreach {x y} $waypoints {
        set net [spare_gate ${name}_[incr step] buf_1 [list A $net] [list $x $y]]
    }
    return $net
}

# Waypoints between B1 and B3 along the east routing strip: the east
# ends of B1 (at its foot), B2 and B3 (at its head)
proc strip_waypoints {from to} {
    set points {}
    foreach {name edge} {B1 low B2 middle B3 high} {
        set at [lsearch -exact $::regions $name]
        lassign [lrange $::regions $at+1 $at+4] x0 y0 x1 y1
        set x [expr {$::core_x + $x1 - 40.0}]
        set y [expr {$::core_y + ($edge eq "low" ? $y0 + 15.0 : ($edge eq "high" ? $y1 - 15.0 : ($y0 + $y1) / 2.0))}]
        lappend points $x $y
    }
    if {$from eq "B3"} {
        set points [concat {*}[lmap {y x} [lreverse $points] { list $x $y }]]
    }
    return $points
}

# ----------------------------------------------------------------
# Tie-break
# ----------------------------------------------------------------

set compare u_resolver.u_compare
set proposer_0 [net_named $compare.compare_stations\[0\]]
set proposer_1 [net_named $compare.compare_stations\[1\]]
set entry_0    [net_named $compare.entry_stations\[0\]]
set entry_1    [net_named $compare.entry_stations\[1\]]
set lower      [net_named $compare.index_lower]

# index_lower has one load, the AOI21 that ANDs it with chi_equal.
set lower_loads [net_loads $lower]
if {[llength $lower_loads] != 1} {
    error "revb: index_lower has [llength $lower_loads] loads"
}
lassign [lindex $lower_loads 0] select_gate select_pin
set chi_equal [net_named $compare.chi_equal]
set other_input [expr {$select_pin eq "A1" ? "A2" : "A1"}]
if {[master_of $select_gate] ne "sg13g2_a21oi_1" || $select_pin ni {A1 A2}
    || [pin_net $select_gate $other_input] ne $chi_equal} {
    error "revb: index_lower does not meet chi_equal in an AOI21"
}

set compare_pins [list [list $select_gate $select_pin] [list [net_driver $entry_0] Y]]
set low_differs  [spare_gate x0 xor2_1 [list A $proposer_0 B $entry_0] $compare_pins]
set low_wins     [spare_gate m0 mux2_1 [list S $low_differs A0 $lower A1 $proposer_0] $compare_pins]
set high_differs [spare_gate x1 xor2_1 [list A $proposer_1 B $entry_1] $compare_pins]
set tie_wins     [spare_gate tie mux2_1 [list S $high_differs A0 $low_wins A1 $proposer_1] $compare_pins]
connect_pin $select_gate $select_pin $tie_wins

# ----------------------------------------------------------------
# Sticky window overflow
# ----------------------------------------------------------------

set sticky [inst_matching u_resolver.overflow_sticky_register*]
set sticky_q [pin_net $sticky Q]

# STATUS write strobe: with the write data's bit 2 it forms, in a NAND2,
# the term that keeps ORDER_ERROR, which an AOI22 pairs with the register.
set order_error [inst_matching u_regs.order_error*]
set data_2_copies [net_and_copies [pin_net [inst_matching {u_regs.access_data\[2\]*}] Q]]
set partners {A1 A2 A2 A1 B1 B2 B2 B1}
set status_write ""
foreach load [net_loads [pin_net $order_error Q]] {
    lassign $load inst pin
    if {[master_of $inst] ne "sg13g2_a22oi_1" || ![dict exists $partners $pin]} continue
    set nand [net_driver [pin_net $inst [dict get $partners $pin]]]
    if {[master_of $nand] ne "sg13g2_nand2_1"} continue
    set inputs [list [pin_net $nand A] [pin_net $nand B]]
    foreach input $inputs other [lreverse $inputs] {
        if {$other in $data_2_copies && $input ni $data_2_copies} {
            set status_write $input
        }
    }
}
if {$status_write eq ""} {
    error "revb: no STATUS write strobe found at order_error"
}
set data_1 [pin_net [inst_matching {u_regs.access_data\[1\]*}] Q]

# Not set: the output stage's AOI22 of the trailer state by bank with
# each bank's WINDOW_OVERFLOW flag (flag bits 0 and 11).
set flag_bank0 [pin_net [inst_matching {u_resolver.bank_flags\[0\]*}] Q]
set flag_bank1 [pin_net [inst_matching {u_resolver.bank_flags\[11\]*}] Q]
set set_n ""
foreach net [net_and_copies $flag_bank0] {
    foreach load [net_loads $net] {
        lassign $load inst pin
        if {[master_of $inst] ne "sg13g2_a22oi_1"} continue
        if {![string match u_resolver.u_match_skid.* [plain_name [$inst getName]]]} continue
        set inputs [lmap input {A1 A2 B1 B2} { pin_net $inst $input }]
        set other_bank 0
        foreach copy [net_and_copies $flag_bank1] {
            if {$copy in $inputs} {
                set other_bank 1
            }
        }
        if {!$other_bank} continue
        set set_n [pin_net $inst Y]
    }
}
if {$set_n eq ""} {
    error "revb: no trailer-state AOI22 of the WINDOW_OVERFLOW flags found"
}

# Trailer bit 19: the load of the register's output, or of a buffered
# copy, whose cone reaches bit 19 of the output buffer within four cells
proc reaches_bit_19 {inst depth} {
    if {[string match {u_resolver.u_match_skid.*data?19?*} [plain_name [$inst getName]]]} {
        return 1
    }
    if {$depth == 0 || [[$inst getMaster] isSequential]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [net_loads [$iterm getNet]] {
            if {[reaches_bit_19 [lindex $load 0] [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}
set trailer_loads {}
foreach net [net_and_copies $sticky_q] {
    foreach load [net_loads $net] {
        lassign $load inst pin
        if {$pin eq "SCD" || [string match {sg13g2_buf_*} [master_of $inst]]} continue
        if {[reaches_bit_19 $inst 4]} {
            lappend trailer_loads $load
        }
    }
}
if {[llength $trailer_loads] != 1} {
    error "revb: [llength $trailer_loads] loads of OVERFLOW_STICKY reach trailer bit 19"
}
lassign [lindex $trailer_loads 0] trailer_gate trailer_pin

# The register serves STATUS among the registers in B1, while set_n and
# trailer bit 19 lie at the output stage in B3, so next is formed twice,
# once at each end. The signal that crosses between them is carried by
# spare buffers along the east routing strip, the shortest way past the
# memories.
set sticky_d [$sticky findITerm D]
set sticky_at  [spare_centre $sticky]
set trailer_at [spare_centre $trailer_gate]
set set_n_at   [spare_centre [net_driver $set_n]]
set keep_n  [spare_gate keep_n nand2_1 [list A $sticky_q B $status_write] $sticky_at]
set regs_at [pins_centre [list [list [net_driver $status_write] Y] [list [net_driver $data_1] Q]]]
set clear_n [spare_gate clear_n nand2_1 [list A $status_write B $data_1] \
    [list [expr {([lindex $regs_at 0] + [lindex [gate_place $keep_n] 0]) / 2}] \
          [expr {([lindex $regs_at 1] + [lindex [gate_place $keep_n] 1]) / 2}]]]
connect_pin [inst_of_net $keep_n] B $clear_n
set set_n_far  [carry set_n $set_n [strip_waypoints B3 B1]]
set keep_n_far [carry keep_n $keep_n [strip_waypoints B1 B3]]
set next_register [spare_gate next_register nand2_1 [list A $set_n_far B $keep_n] $sticky_at]
set next_trailer  [spare_gate next_trailer nand2_1 [list A $set_n B $keep_n_far] $trailer_at]

# The D input leaves its tie-low net, and trailer bit 19 takes the next
# value in place of the register's output.
set tie_net [$sticky_d getNet]
connect_pin $sticky [[$sticky_d getMTerm] getName] $next_register
connect_pin $trailer_gate $trailer_pin $next_trailer
if {$tie_net ne "NULL"} {
    dict set ::touched_nets [$tie_net getName] 1
}

puts "revb: [dict size $spares_used] spares used, [llength $new_nets] new nets"
