# ----------------------------------------------------------------
# pins_moved.tcl: another layout's pins, moved edge by edge
# ----------------------------------------------------------------

# Run by the floorplan stage's hook. A design on an outline of its own
# keeps another layout's pin edges, order and spacing: every signal pin
# takes the shape and layer that the DEF named by FLOW_PINS gives it,
# moved by its edge's entry in pin_moves (dx dy in um, whole tracks),
# so that each edge's pins move as one group. A pin that leaves its
# edge, a pin that the DEF lacks, or a DEF pin that this design lacks
# stops the stage.
set source_def $::env(FLOW_PINS)
set channel [open $source_def]
set text [read $channel]
close $channel

if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pins: no PINS section in $source_def"
}
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} {
    error "pins: no units in $source_def"
}
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> sx0 sy0 sx1 sy1]} {
    error "pins: no die area in $source_def"
}
set scale [expr {[[block] getDbUnitsPerMicron] / double($def_units)}]
set die [[block] getDieArea]

# Edge of a pin in the source layout, from its shape
proc source_edge {x0 y0 x1 y1} {
    global sx0 sy0 sx1 sy1
    if {$x0 == $sx0} { return west }
    if {$x1 == $sx1} { return east }
    if {$y0 == $sy0} { return south }
    if {$y1 == $sy1} { return north }
    return ""
}

set placed 0
set counts {west 0 north 0 east 0 south 0}
foreach entry [regexp -all -inline {\n\s*- [^;]*;} $section] {
    if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
            [string trim $entry] -> name layer_name rx0 ry0 rx1 ry1 x y]} {
        error "pins: cannot read the entry [string range [string trim $entry] 0 60] in $source_def"
    }
    set edge [source_edge [expr {$x + $rx0}] [expr {$y + $ry0}] [expr {$x + $rx1}] [expr {$y + $ry1}]]
    if {$edge eq "" || ![dict exists $pin_moves $edge]} {
        error "pins: $name of $source_def lies on no edge with a move"
    }
    lassign [dict get $pin_moves $edge] dx dy
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: $name of $source_def is not a port of this design"
    }
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set nx [expr {round($x * $scale + [dbu $dx])}]
    set ny [expr {round($y * $scale + [dbu $dy])}]
    set bx0 [expr {round($nx + $rx0 * $scale)}]
    set by0 [expr {round($ny + $ry0 * $scale)}]
    set bx1 [expr {round($nx + $rx1 * $scale)}]
    set by1 [expr {round($ny + $ry1 * $scale)}]
    # The shape lands on the new die's edge that the pin had, within it.
    switch $edge {
        west  { set ok [expr {$bx0 == [$die xMin]}] }
        east  { set ok [expr {$bx1 == [$die xMax]}] }
        south { set ok [expr {$by0 == [$die yMin]}] }
        north { set ok [expr {$by1 == [$die yMax]}] }
    }
    if {$bx0 < [$die xMin] || $by0 < [$die yMin] || $bx1 > [$die xMax] || $by1 > [$die yMax]} {
        set ok 0
    }
    if {!$ok} {
        error "pins: $name moved by $dx $dy um leaves the $edge edge"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $bx0 $by0 $bx1 $by1
    $bpin setPlacementStatus PLACED
    dict incr counts $edge
    incr placed
}

set missing {}
foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins: [llength $missing] ports have no pin in $source_def, such as [lindex $missing 0]"
}
puts "pins: $placed pins moved from $source_def by edge ([join [dict values [dict map {k v} $counts {list $k $v}]] {, }])"
