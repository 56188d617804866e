# ----------------------------------------------------------------
# spef_timing.tcl: block endpoint slacks on one corner's SPEF
# ----------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set corner  $::env(SPEF_CORNER)
set spef    $::env(SPEF_FILE)
set sdc     $::env(SPEF_SDC)
set out_dir $::env(SPEF_OUT)
set started [clock milliseconds]
file mkdir $out_dir

#   corner  standard cells                  memories
set timing_corners {
    slow    sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C
    typ     sg13g2_stdcell_typ_1p20V_25C    typ_1p20V_25C
    fast    sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C
}

# ----------------------------------------------------------------
# Layout and libraries
# ----------------------------------------------------------------

foreach {name cells memories} $timing_corners {
    if {$name eq $corner} {
        set corner_cells    $cells
        set corner_memories $memories
    }
}
if {![info exists corner_cells]} {
    error "spef timing: no corner $corner"
}

# Only the corner's own libraries are read, so that no figure of
# another corner can enter the session.
read_db $::env(SPEF_ODB)
define_corners $corner
read_liberty $kit_dir/sg13g2_stdcell/lib/$corner_cells.lib
foreach master $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$corner_memories.lib
}

# ----------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------

# The port delays count from the mean clock arrival when the
# constraints are read, so they are read again once the parasitics
# have moved that arrival.
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
read_sdc $sdc

# ----------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------

# A driver without parasitics counts only when its net reaches a load.
# The spare cells' outputs and the memories' unused read bits drive
# nothing, and the extraction leaves them out.
tee -quiet -file $out_dir/annotation.txt {report_parasitic_annotation -report_unannotated}
set channel [open $out_dir/annotation.txt]
set section ""
set counts {unannotated 0 partial 0 open 0 loaded 0}
foreach line [split [read $channel] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly eq "" ? "unannotated" : "partial"}]
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    dict incr counts $section
    if {$section ne "unannotated"} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    set reach 0
    if {$net ne ""} {
        set reach [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$reach > 0} {
        puts "spef timing $corner: unannotated driver $name reaches $reach pins"
        dict incr counts loaded
    } else {
        dict incr counts open
    }
}
close $channel
set summary [format "%d drivers without parasitics (%d driving no load, %d driving loads), %d partially annotated" \
    [dict get $counts unannotated] [dict get $counts open] [dict get $counts loaded] [dict get $counts partial]]
set channel [open $out_dir/annotation.txt a]
puts $channel "summary: $summary"
close $channel
puts "spef timing $corner: annotation, $summary"
if {[dict get $counts loaded] || [dict get $counts partial]} {
    error "spef timing $corner: nets with loads lack parasitics in [file tail $spef]"
}

# ----------------------------------------------------------------
# Endpoint reports
# ----------------------------------------------------------------

foreach side {max min} {
    tee -quiet -file $out_dir/${corner}_$side.txt \
        [list report_checks -path_delay $side -group_path_count 4000 \
             -endpoint_path_count 1 -format end -digits 3]
}
puts [format "spef timing %s: %s, setup WNS %.3f ns, hold WNS %.3f ns, %.0f s" $corner [file tail $spef] \
    [worst_slack -max] [worst_slack -min] [expr {([clock milliseconds] - $started) / 1000.0}]]
