# ----------------------------------------------------------------
# scan_swap.tcl: every flip-flop becomes its scan equivalent
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

# The scan equivalent has two more pins, so the cell is made anew under the
# same name and takes over the nets. Clock gates stay as they are.
set enable  [[[block] findBTerm $scan_enable_port] getNet]
set swapped [dict create]
set scan_insts {}

foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_ready} {
        lappend scan_insts $inst
        dict incr swapped $master
        continue
    }
    if {![dict exists $scan_equivalents $master]} continue
    set scan_master [[ord::get_db] findMaster [dict get $scan_equivalents $master]]

    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create [block] $scan_master $name]
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    lappend scan_insts $scan_inst
    dict incr swapped $master
}

# Until the chains are stitched, each register shifts into itself, so
# that no scan input is left floating or untimed.
foreach scan_inst $scan_insts {
    set enable_pin [$scan_inst findITerm $scan_enable_pin]
    $enable_pin disconnect
    $enable_pin connect $enable

    set output [$scan_inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [block] [$scan_inst getName]_scan]
    }
    set data_pin [$scan_inst findITerm $scan_data_pin]
    $data_pin disconnect
    $data_pin connect [$output getNet]
}

# ----------------------------------------------------------------
# Check
# ----------------------------------------------------------------

set plain 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
        puts "no scan equivalent: [$inst getName] ($master)"
        incr plain
    }
}
dict for {master count} $swapped {
    set scan_master [expr {[dict exists $scan_equivalents $master] ? [dict get $scan_equivalents $master] : $master}]
    puts [format "scan swap: %6d %s -> %s" $count $master $scan_master]
}
if {$plain} {
    error "scan swap: $plain registers without a scan equivalent"
}

save_stage scan_swap
