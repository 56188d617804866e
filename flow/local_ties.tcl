# ----------------------------------------------------------------
# local_ties.tcl: tie cells beside the register pins they hold
# ----------------------------------------------------------------

# Run by the global placement's hooks. Synthesis ties the reset pins
# of every register without a reset, and other constant inputs, to one
# tie cell per value, about 2,600 pins in all. Repair then buffers that
# net as a tree whose leaves span channels, and because the flow's
# timer holds the net constant it never sees their slew, which reached
# 3.3 ns at the slow corner in sign-off. Before global placement the
# nets are held from the placer's own repair, and after it each is split
# into tie cells of their own for up to tie_group loads that lie within
# a square of tie_cell um, placed at their loads' centre. Memory pins
# keep their tie cell, and spares keep theirs.
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set tie_group   8
set tie_cell    30.0

set cell [dbu $tie_cell]
set made 0
set split 0
set held 0
if {![info exists ::local_ties_held]} {
    set ::local_ties_held {}
}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $tie_masters || [string match spare_* [$inst getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {
        expr {$iterm eq $output || [[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}
    }]
    if {[llength $loads] <= $tie_group} continue
    if {![llength $::local_ties_held]} {
        $net setDoNotTouch 1
        incr held
        continue
    }
    $net setDoNotTouch 0

    # Loads binned by square, then cut into groups
    set bins {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend bins [list [expr {$x / $cell}] [expr {$y / $cell}]] [list $x $y $iterm]
    }
    dict for {key members} $bins {
        set members [lsort -integer -index 0 $members]
        for {set first 0} {$first < [llength $members]} {incr first $tie_group} {
            set group [lrange $members $first [expr {$first + $tie_group - 1}]]
            set sum_x 0
            set sum_y 0
            foreach member $group {
                lassign $member x y
                incr sum_x $x
                incr sum_y $y
            }
            set name "tie_local_$made"
            set tie [odb::dbInst_create [block] $master $name]
            $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create [block] "${name}_net"]
            [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $tie_net
            foreach member $group {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $tie_net
            }
            incr made
        }
    }
    if {[llength [$net getITerms]] <= 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    incr split
}
if {$held} {
    set ::local_ties_held $held
    puts "ties: $held tie nets held through global placement"
} else {
    set ::local_ties_held {}
    connect_supplies
    puts "ties: $split tie nets split into $made local tie cells"
}
