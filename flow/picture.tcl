# ----------------------------------------------------------------
# picture.tcl: small PNG of a placed or routed DEF
# ----------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# The grid hides the cells, so its wires and pins are dropped from
# this session's copy.
foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

save_image -width 600 $::env(PICTURE_PNG)
