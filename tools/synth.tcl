# ----------------------------------------------------------------
# synth.tcl: gatesyn synthesis of sma
# ----------------------------------------------------------------

# gatesyn tools/synth.tcl OUT_DIR LANES THREADS SDC RTL_FILES..
lassign $argv out_dir lanes threads sdc
set rtl_files [lrange $argv 4 end]

set_thread_count $threads

# ----------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------

set kit     $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner  slow_1p08V_125C
set macros  {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

# The standard cells come first, because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# ----------------------------------------------------------------
# Cells
# ----------------------------------------------------------------

# Physical-only cells, the bus holder, tri-state drivers, delay cells
# (kept for hold repair), the clock gate without a test enable, and the
# scan flops, which the scan stage swaps in itself.
set_dont_use {
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_dlygate4sd*
    sg13g2_lgcp_1
    sg13g2_sdf*
}

# The library bars the scan clock gate, but the clock gate wrapper
# instantiates it.
unset_dont_use sg13g2_slgcp_1

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------

read_rtl -top sma -parameter LANES=$lanes $rtl_files

# Registers keep the RTL's names and polarity, and constant or equal
# ones stay, so that the equivalence and sign-off checks pair them one
# to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Unit modules are kept only long enough to name their cells by
# instance, then written flat.
set_keep_hierarchy -all -across

# The ownership compare keeps its borders, because optimization across
# them drops the kept nets select_proposal and entry_stations, which the
# metal-only tie-break change starts from.
set_keep_hierarchy sma_resolver_compare

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------

file mkdir $out_dir
synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/sma.v

report_results              > $out_dir/results.txt
report_checks -path_count 4 > $out_dir/paths.txt
report_estimate             > $out_dir/estimate.txt
report_cell_usage -flat     > $out_dir/cell_usage.txt
report_memories             > $out_dir/memories.txt
write_register_record -flat $out_dir/registers.tsv

# ----------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------

# A unit is the first level of the instance name (u_window,
# g_lane[0]); cells of the top itself count as "sma". Memories are
# counted apart from the standard cells.
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit sma
    if {[regexp {^(u_[^./]+|g_lane\[[0-9]+\])[./]} $name -> prefix]} {
        set unit $prefix
    }
    if {![dict exists $units $unit]} {
        dict set units $unit {cells 0 area 0.0 macros 0}
    }
    if {[get_property $cell is_macro]} {
        dict set units $unit macros [expr {[dict get $units $unit macros] + 1}]
        continue
    }
    dict set units $unit cells [expr {[dict get $units $unit cells] + 1}]
    dict set units $unit area  [expr {[dict get $units $unit area] + [get_property $cell area]}]
}

set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-16s %8s %12s %7s" unit cells area_um2 macros]
set total {cells 0 area 0.0 macros 0}
foreach unit [lsort -dictionary [dict keys $units]] {
    set counts [dict get $units $unit]
    puts $report [format "%-16s %8d %12.1f %7d" $unit [dict get $counts cells] [dict get $counts area] [dict get $counts macros]]
    foreach key {cells area macros} {
        dict set total $key [expr {[dict get $total $key] + [dict get $counts $key]}]
    }
}
puts $report [format "%-16s %8d %12.1f %7d" total [dict get $total cells] [dict get $total area] [dict get $total macros]]
puts $report ""
puts $report "lanes                    $lanes"
puts $report [format "registers                %d" [llength [all_registers]]]
puts $report [format "worst setup slack (ns)   %.3f, ideal clocks, wires by fan-out" [worst_slack -max]]
close $report
