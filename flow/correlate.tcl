# ----------------------------------------------------------------
# correlate.tcl: endpoint slacks of the flow on the final layout
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage final
set ::clock_tree_built 1
read_constraints
foreach {corner cells memories} $corners {
    read_spef -corner $corner $build_dir/sma_final_$corner.spef
}

set out_dir $::env(CORRELATE_DIR)
file mkdir $out_dir
foreach {corner cells memories} $corners {
    foreach side {max min} {
        tee -quiet -file $out_dir/${corner}_$side.txt \
            [list report_checks -path_delay $side -scenes $corner -group_path_count 400 \
                 -endpoint_path_count 1 -format end -digits 3]
    }
}
puts "correlate: endpoint reports in $out_dir"
