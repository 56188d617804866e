# ----------------------------------------------------------------
# extract_corner.tcl: parasitics of one corner from its rule set
# ----------------------------------------------------------------

set corner  $::env(EXTRACT_CORNER)
set rules   $::env(EXTRACT_RULES)
set spef    $::env(EXTRACT_SPEF)
set started [clock milliseconds]

read_db $::env(EXTRACT_ODB)

# ----------------------------------------------------------------
# Cut resistance
# ----------------------------------------------------------------

# The rule sets hold wires only, so every cut layer takes the
# technology LEF's resistance per cut, as the flow's own extraction
# does. corner_rc.tcl gives it in kohm.
source $::env(EXTRACT_CORNER_RC)
set tech [[ord::get_db] getTech]
set cuts {}
foreach {name cut resistance} $corner_via_rc {
    if {$name ne $corner} continue
    set layer [$tech findLayer $cut]
    if {$layer eq "NULL"} {
        error "extract $corner: no cut layer $cut in the layout"
    }
    $layer setResistance [expr {$resistance * 1000.0}]
    lappend cuts [format "%s %.1f" $cut [$layer getResistance]]
}
if {![llength $cuts]} {
    error "extract $corner: no cut resistance for the corner in $::env(EXTRACT_CORNER_RC)"
}
puts "extract $corner: cuts in ohm, [join $cuts {, }]"

# ----------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------

extract_parasitics -ext_model_file $rules
write_spef $spef
puts [format "extract %s: %s from %s in %.0f s" $corner [file tail $spef] [file tail $rules] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
