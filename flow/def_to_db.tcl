# ----------------------------------------------------------------
# def_to_db.tcl: database from a DEF, for test cases
# ----------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(DEF_IN)
write_db $::env(DB_OUT)
