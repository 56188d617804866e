# ----------------------------------------------------------------
# fill.tcl: metal fill of a routed DEF by the kit's rules
# ----------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(FILL_DEF)

# Fill goes into the core, clear of every wire, pin, cell obstruction
# and memory obstruction by the rules file's spacing.
density_fill -rules $::env(FILL_RULES)
write_def $::env(FILL_OUT)
