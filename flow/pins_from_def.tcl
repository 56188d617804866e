# ----------------------------------------------------------------
# pins_from_def.tcl: pins placed exactly as in another layout
# ----------------------------------------------------------------

# Run by the floorplan stage's hook. The grade must keep rev A's pin
# positions, which the pin placer does not repeat on another netlist,
# so every signal pin takes the shape, layer and place that the DEF
# named by FLOW_PINS gives it. A pin that the DEF lacks, or a DEF pin
# that this design lacks, stops the stage.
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
set scale [expr {[[block] getDbUnitsPerMicron] / double($def_units)}]

set placed 0
foreach entry [regexp -all -inline {\n\s*- [^;]*;} $section] {
    if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
            [string trim $entry] -> name layer_name rx0 ry0 rx1 ry1 x y]} {
        error "pins: cannot read the entry [string range [string trim $entry] 0 60] in $source_def"
    }
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: $name of $source_def is not a port of this design"
    }
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {round(($x + $rx0) * $scale)}] [expr {round(($y + $ry0) * $scale)}] \
        [expr {round(($x + $rx1) * $scale)}] [expr {round(($y + $ry1) * $scale)}]
    $bpin setPlacementStatus PLACED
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
puts "pins: $placed pins placed as in $source_def"
