# ----------------------------------------------------------------
# coef_reset.tcl: synchronous clear of the coefficient memory controls
# ----------------------------------------------------------------

# Sourced by the ECO stage on a signed-off database. No cell is added,
# moved or resized. The registers in the cone of each coefficient
# memory's control pins that the core reset clears asynchronously take
# their reset pin off the reset tree and onto a tie-high net, and their
# D input through a spare NAND2 and inverter that clear it when the
# core reset is asserted. The cone is found by tracing, and the script
# stops unless every register it finds is cleared by one reset net.

# ----------------------------------------------------------------
# Queries
# ----------------------------------------------------------------

set insts_by_name {}
foreach inst [[block] getInsts] {
    dict set insts_by_name [plain_name [$inst getName]] $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "coef_reset: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "coef_reset: [$inst getName] has no output pin"
}

# The net behind buffers and inverters
proc source_net {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match {sg13g2_buf_*} [master_of $driver]] &&
                              ![string match {sg13g2_inv_*} [master_of $driver]]} {
            return $net
        }
        set net [pin_net $driver A]
    }
}

proc tie_high {net} {
    set driver [driver_of [source_net $net]]
    return [expr {$driver ne "" && [master_of $driver] eq "sg13g2_tiehi"}]
}

proc place_of {inst} {
    lassign [centre $inst] x y
    return [list [microns $x] [microns $y]]
}

proc distance {from to} {
    return [expr {hypot([lindex $from 0] - [lindex $to 0], [lindex $from 1] - [lindex $to 1])}]
}

# ----------------------------------------------------------------
# Cone of the memory controls
# ----------------------------------------------------------------

# Enable, write, read and address pins; data and mask pins are left
# out, since a write cut short can only spoil the word being written.
set control_pins {A_MEN A_WEN A_REN A_ADDR*}

set memories [lmap name [lsort [dict keys $insts_by_name *u_coef_ram*]] {
    set inst [dict get $insts_by_name $name]
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
if {![llength $memories]} {
    error "coef_reset: no coefficient memory"
}

set registers {}
foreach memory $memories {
    set frontier {}
    foreach iterm [$memory getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} continue
        foreach pattern $control_pins {
            if {[string match $pattern $pin]} {
                lappend frontier [$iterm getNet]
            }
        }
    }
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [driver_of $net]
        if {$driver eq ""} continue
        if {[is_sequential $driver]} {
            dict set registers [$driver getName] $driver
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend frontier [$iterm getNet]
            }
        }
    }
}

# Registers with a reset pin on the reset tree
set cleared {}
set reset_sources {}
foreach name [lsort [dict keys $registers]] {
    set inst [dict get $registers $name]
    if {[$inst findITerm SET_B] ne "NULL"} {
        error "coef_reset: $name has a set pin"
    }
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [tie_high [$reset getNet]]} {
        puts "coef_reset: $name ([master_of $inst]) has no asynchronous clear"
        continue
    }
    lappend cleared $inst
    dict set reset_sources [[source_net [$reset getNet]] getName] 1
}
if {![llength $cleared]} {
    error "coef_reset: no register of the cone is cleared asynchronously"
}
if {[dict size $reset_sources] != 1} {
    error "coef_reset: the cleared registers hang on [dict size $reset_sources] reset nets"
}
puts "coef_reset: [llength $memories] memories, [dict size $registers] registers in the cone,\
      [llength $cleared] cleared from [dict keys $reset_sources]"

# ----------------------------------------------------------------
# Spares and tie-high nets
# ----------------------------------------------------------------

set spare_groups {}
dict for {name inst} $insts_by_name {
    if {[regexp {^spare_([0-9]+)_(.+)$} $name -> group kind]} {
        dict set spare_groups $group $kind $inst
    }
}

proc spare_free {inst} {
    if {[dict exists $::spares_used [$inst getName]]} {
        return 0
    }
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

# The group nearest to a place with a free cell of each kind
proc take_group {kinds place} {
    set best ""
    set best_distance Inf
    dict for {group cells} $::spare_groups {
        set usable 1
        foreach kind $kinds {
            if {![dict exists $cells $kind] || ![spare_free [dict get $cells $kind]]} {
                set usable 0
            }
        }
        if {!$usable} continue
        set gap [distance [place_of [dict get $cells [lindex $kinds 0]]] $place]
        if {$gap < $best_distance} {
            set best $group
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "coef_reset: no spare group with a free [join $kinds { and }]"
    }
    return $best
}

# Tie-high nets of registers without a reset, by place
set tie_nets {}
foreach inst [[block] getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL" || [string match spare_* [$inst getName]]} continue
    if {[tie_high [$reset getNet]]} {
        lappend tie_nets [list [$reset getNet] [place_of $inst]]
    }
}

proc nearest_tie {place} {
    set best ""
    set best_distance Inf
    foreach entry $::tie_nets {
        lassign $entry net at
        set gap [distance $at $place]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "coef_reset: no tie-high net"
    }
    return [list $best $best_distance]
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc new_net {name} {
    if {[[block] findNet $name] ne "NULL"} {
        error "coef_reset: net $name exists"
    }
    set net [odb::dbNet_create [block] $name]
    lappend ::new_nets $net
    return $net
}

# ----------------------------------------------------------------
# Edits
# ----------------------------------------------------------------

# D = D and the reset leaf, so the register clears at the first clk
# edge of the core reset and its output moves only at clk edges.
set spares_used {}
set number 0
foreach inst $cleared {
    set name  [plain_name [$inst getName]]
    set place [place_of $inst]
    set reset [pin_net $inst RESET_B]
    set data  [pin_net $inst D]

    set group  [take_group {nand2_1 inv_1} $place]
    set nand   [dict get $spare_groups $group nand2_1]
    set invert [dict get $spare_groups $group inv_1]
    foreach spare [list $nand $invert] {
        $spare setDoNotTouch 0
        dict set spares_used [$spare getName] $name
    }
    set clear_n [new_net coef_reset_clear_n_$number]
    set next    [new_net coef_reset_next_$number]
    connect_pin $nand A $data
    connect_pin $nand B $reset
    [output_iterm $nand] connect $clear_n
    connect_pin $invert A $clear_n
    [output_iterm $invert] connect $next

    $inst setDoNotTouch 0
    connect_pin $inst D $next
    lassign [nearest_tie $place] tie tie_distance
    connect_pin $inst RESET_B $tie

    puts [format "coef_reset: %-36s group %4s at %6.1f um, tie %s at %5.1f um" $name $group \
        [distance [place_of $nand] $place] [$tie getName] $tie_distance]
    incr number
}
puts "coef_reset: $number registers cleared at a clk edge, [dict size $spares_used] spares used"
