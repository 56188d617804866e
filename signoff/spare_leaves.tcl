# ----------------------------------------------------------------
# spare_leaves.tcl: spare flops on leaves with design registers
# ----------------------------------------------------------------

# Reads the layout named by CHECK_DEF. Spare flops are the flops of the
# spare groups (spare_<group>_<cell>). The net at a spare flop's clock
# pin must also clock a register of the design, so that a metal-only
# change finds a live leaf there and no tree buffer switches for spare
# flops alone.
source [file join [file dirname [info script]] .. flow settings.tcl]

set report_limit 20

proc fail {text} {
    puts "spare_leaves: $text"
    puts "spare_leaves FAIL"
    exit 1
}

if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    fail "CHECK_DEF names no layout"
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

proc is_flop {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc is_spare {inst} {
    regexp {^spare_[0-9]+_} [$inst getName]
}

# ----------------------------------------------------------------
# Leaves of the spare flops
# ----------------------------------------------------------------

set flops 0
set alone {}
set leaves {}
foreach inst [$block getInsts] {
    if {![is_spare $inst] || ![is_flop $inst]} continue
    incr flops
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        lappend alone [list [$inst getName] open 0]
        continue
    }
    set registers 0
    set spares 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {![is_flop $sink]} continue
        if {[is_spare $sink]} {
            incr spares
        } else {
            incr registers
        }
    }
    dict set leaves [$net getName] 1
    if {!$registers} {
        lappend alone [list [$inst getName] [$net getName] $spares]
    }
}

if {!$flops} {
    fail "no spare flops in $::env(CHECK_DEF)"
}
puts "spare_leaves: $::env(CHECK_DEF), $flops spare flops on [dict size $leaves] nets,\
    [llength $alone] on a net with no register of the design"
foreach entry [lrange $alone 0 [expr {$report_limit - 1}]] {
    lassign $entry name net spares
    puts "alone: $name on $net with $spares spare flops"
}
if {[llength $alone]} {
    puts "spare_leaves FAIL"
    exit 1
}
puts "spare_leaves PASS"
