# ----------------------------------------------------------------
# shared_ties.tcl: one tie cell for up to eight memory pins
# ----------------------------------------------------------------

# Run by the placement stage's hook. Repair gives every tied memory
# input (BIST pins off, delay pins high) a tie cell of its own, about
# 2,100 cells and 15,000 um2, which pushed the grade's utilization over
# its tolerance. Neighbouring pins of one memory that take the same
# constant share one tie cell here, up to the fanout limit of 8 and
# within a span of tie_span um along the pin edge.
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set tie_group   8
set tie_span    24.0

# Tie cells whose loads are all pins of one memory
set pins {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $tie_masters || [string match spare_* [$inst getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { expr {$iterm eq $output ? [continue] : $iterm} }]
    set memories [lsort -unique [lmap iterm $loads { [$iterm getInst] getName }]]
    if {[llength $memories] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        dict lappend pins [list [lindex $memories 0] $master] [list $x $inst $iterm]
    }
}

# Groups along each memory's pin edge, west to east
set removed 0
set kept 0
set span [dbu $tie_span]
dict for {key entries} $pins {
    set group {}
    foreach entry [concat [lsort -integer -index 0 $entries] {{}}] {
        if {[llength $group] && ([llength $entry] == 0 || [llength $group] == $tie_group
                                 || [lindex $entry 0] - [lindex $group 0 0] > $span)} {
            set keeper [lindex $group [expr {[llength $group] / 2}] 1]
            set shared [[lindex [lmap iterm [$keeper getITerms] {
                expr {[$iterm isOutputSignal] ? $iterm : [continue]}
            }] 0] getNet]
            foreach member $group {
                lassign $member x inst iterm
                if {$inst eq $keeper} continue
                set old [$iterm getNet]
                $iterm disconnect
                $iterm connect $shared
                if {[llength [$old getITerms]] <= 1} {
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $old
                    incr removed
                }
            }
            incr kept
            set group {}
        }
        if {[llength $entry]} {
            lappend group $entry
        }
    }
}
puts "ties: $kept shared tie cells for memory pins, $removed removed"
detailed_placement -max_displacement $max_displacement
