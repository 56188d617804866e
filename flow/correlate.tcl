# ----------------------------------------------------------------
# correlate.tcl: endpoint slacks of the flow on the final layout
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The parasitics come first, because the port delays count from the
# clock tree's mean arrival when the constraints are read.
load_stage final
foreach {corner cells memories} $corners {
    read_spef -corner $corner $build_dir/sma_final_$corner.spef
}
set ::clock_tree_built 1
read_constraints

set out_dir $::env(CORRELATE_DIR)
file mkdir $out_dir
foreach {corner cells memories} $corners {
    foreach side {max min} {
        tee -quiet -file $out_dir/${corner}_$side.txt \
            [list report_checks -path_delay $side -scenes $corner -group_path_count 4000 \
                 -endpoint_path_count 1 -format end -digits 3]
    }
}
puts "correlate: endpoint reports in $out_dir"
