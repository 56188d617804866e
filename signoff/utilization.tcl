# ----------------------------------------------------------------
# utilization.tcl: cell area over the core less the memories
# ----------------------------------------------------------------

# Standalone it reads the layout named by CHECK_DEF; sourced by the
# floorplan check, it measures the layout already read.
if {![info exists utilization_target]} {
    source [file join [file dirname [info script]] .. flow settings.tcl]
}
if {[ord::get_db_block] eq "NULL"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
    read_def $::env(CHECK_DEF)
}

set layout [ord::get_db_block]
set scale  [expr {double([$layout getDbUnitsPerMicron]) ** 2}]
set core   [$layout getCoreArea]

# ----------------------------------------------------------------
# Areas
# ----------------------------------------------------------------

# Fill and decap are left out; spares, ties, tree and repair buffers
# count.
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$layout getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set area   [expr {double([$box getDX]) * [$box getDY] / $scale}]
    if {[$master isBlock]} {
        set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$dx > 0 && $dy > 0} {
            set macro_area [expr {$macro_area + double($dx) * $dy / $scale}]
        }
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
        || [string match *_fill_* [$master getName]] || [string match *_decap_* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
}
set core_area   [expr {double([$core getDX]) * [$core getDY] / $scale}]
set free_area   [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]

puts [format "utilization: %d cells, %.0f um2 of cells" $cell_count $cell_area]
puts [format "utilization: core %.0f um2, memories %.0f um2, core less memories %.0f um2" \
    $core_area $macro_area $free_area]
puts [format "utilization: %.1f%% (target %.1f%%, tolerance %.1f%%)" \
    $utilization $utilization_target $utilization_tolerance]

if {$utilization > $utilization_target + $utilization_tolerance} {
    error [format "utilization: %.1f%% is over the target by more than %.1f%%" \
        $utilization $utilization_tolerance]
}
if {$utilization < $utilization_target - $utilization_tolerance} {
    error [format "utilization: %.1f%% is under the target by more than %.1f%%" \
        $utilization $utilization_tolerance]
}
