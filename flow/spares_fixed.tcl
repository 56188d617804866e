# ----------------------------------------------------------------
# spares_fixed.tcl: spare groups legalized, then held in place
# ----------------------------------------------------------------

# Run by the spares stage's hook. Later legalization moved groups in the
# narrow channels (B2, the east end of B1) by up to 7 um, past the reach
# of 50 um. Each group is legalized once here and then fixed, so that
# repair and the tree work around it. The flops stay free of dont_touch,
# which the tree builder refuses, but are fixed like the gates.
detailed_placement -max_displacement $max_displacement

set fixed 0
foreach inst [[block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    incr fixed
}
puts "spares: $fixed cells legalized and held"
