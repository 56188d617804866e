# ----------------------------------------------------------------
# handoff.tcl: abstract and timing views for the chip top
# ----------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set step     $::env(HANDOFF_STEP)
set out_dir  $::env(HANDOFF_DIR)
set work_dir [expr {[info exists ::env(HANDOFF_WORK)] ? $::env(HANDOFF_WORK) : "$out_dir/work"}]
file mkdir $out_dir $work_dir

#   corner  standard cells                  memories         volts  deg C
set view_corners {
    slow    sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C  1.08   125
    typ     sg13g2_stdcell_typ_1p20V_25C    typ_1p20V_25C    1.20   25
    fast    sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C  1.32   -40
}

proc view_corner {corner} {
    foreach {name cells memories volts degrees} $::view_corners {
        if {$name eq $corner} {
            return [list $cells $memories $volts $degrees]
        }
    }
    error "no view corner $corner"
}

# A mode is named by its constraints file (sma_MODE.sdc). The func views
# keep the names of the first hand-off.
proc sdc_mode {file} {
    if {![regexp {^sma_(\w+)\.sdc$} [file tail $file] -> mode]} {
        error "no mode in the name of $file"
    }
    return $mode
}

proc view_name {mode corner} {
    return [expr {$mode eq "func" ? "sma_$corner" : "sma_${mode}_$corner"}]
}

# ----------------------------------------------------------------
# Parasitics of one corner
# ----------------------------------------------------------------

# The layout is extracted once with the nominal rules. Each corner's
# SPEF is that file with its capacitance and resistance units scaled by
# the corner's rule set, as the flow does. This step needs no timer.
if {$step eq "spef"} {
    set corner $::env(HANDOFF_CORNER)
    view_corner $corner
    source $::env(HANDOFF_RC)
    set scales {}
    foreach {name cap_scale res_scale} $corner_scale {
        dict set scales $name [list $cap_scale $res_scale]
    }
    if {![dict exists $scales $corner]} {
        error "spef: no scale for corner $corner in $::env(HANDOFF_RC)"
    }
    lassign [dict get $scales $corner] cap_scale res_scale

    set source [open $::env(HANDOFF_SPEF)]
    set target [open $out_dir/sma_$corner.spef.new w]
    fconfigure $source -translation binary
    fconfigure $target -translation binary
    set scaled {}
    while {[gets $source line] >= 0} {
        if {[regexp {^\*([CR])_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> kind unit_scale unit]} {
            set factor [expr {$kind eq "C" ? $cap_scale : $res_scale}]
            set line [format "*%s_UNIT %.6g %s" $kind [expr {$unit_scale * $factor}] $unit]
            lappend scaled $kind
        }
        puts $target $line
        if {[llength $scaled] == 2 || [string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} break
    }
    if {[lsort $scaled] ne {C R}} {
        close $source
        close $target
        file delete $out_dir/sma_$corner.spef.new
        error "spef: the header of $::env(HANDOFF_SPEF) has unit lines for [expr {[llength $scaled] ? $scaled : {neither}}], not C and R"
    }
    fcopy $source $target
    close $source
    close $target
    file rename -force $out_dir/sma_$corner.spef.new $out_dir/sma_$corner.spef
    puts [format "spef %s: capacitance x%.4f, resistance x%.4f" $corner $cap_scale $res_scale]
}

# ----------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------

if {$step eq "abstract"} {
    read_db $::env(HANDOFF_ODB)
    set tech [[ord::get_db] getTech]

    # Signal wiring by layer
    set top_number [[$tech findLayer $top_signal_layer] getNumber]
    set decoder [odb::dbWireDecoder]
    set used {}
    set above {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        $decoder begin [$net getWire]
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer eq "NULL"} continue
            dict incr used [$layer getName]
            if {[$layer getNumber] > $top_number} {
                dict set above [$net getName] [$layer getName]
            }
        }
    }
    puts "abstract: signal wiring on [lsort [dict keys $used]]"
    if {[dict size $above]} {
        dict for {net layer} $above {
            puts "abstract: net $net has wiring on $layer"
        }
        error "abstract: [dict size $above] signal nets above $top_signal_layer"
    }

    # Every layer in use is blocked over the whole die, TopMetal1 with
    # its supply straps too, since the chip top may route only on
    # TopMetal2 over the block. The straps stay pins.
    write_abstract_lef -bloat_occupied_layers $out_dir/sma.lef
}

# ----------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------

# One corner a session, with only its own libraries and parasitics: with
# several loaded, a view can take another corner's figures.
if {$step eq "timing"} {
    set started [clock milliseconds]
    set corner  $::env(HANDOFF_CORNER)
    lassign [view_corner $corner] cells memories
    set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$out_dir/sma_$corner.spef"}]
    set mode_sdc $::env(HANDOFF_SDC)
    set view [view_name [sdc_mode $mode_sdc] $corner]

    # The mode's constraints without set_driving_cell, because the model
    # would count the driver into every arc. The mode file sources its
    # neighbours, so the whole folder is copied. A line left that names
    # another corner's library stops the view.
    set sdc_dir $work_dir/timing_$view/sdc
    file mkdir $sdc_dir
    set others [lmap {name other_cells other_memories volts degrees} $view_corners {
        if {$name eq $corner} continue
        list $other_cells $other_memories
    }]
    set dropped 0
    foreach file [glob [file dirname $mode_sdc]/*.sdc] {
        set channel [open $file]
        set lines [split [read -nonewline $channel] \n]
        close $channel
        set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
        incr dropped [expr {[llength $lines] - [llength $kept]}]
        foreach name [concat {*}$others] {
            if {[llength [lsearch -all -glob $kept "*$name*"]]} {
                error "view $view: [file tail $file] names the library $name"
            }
        }
        set channel [open $sdc_dir/[file tail $file] w]
        puts $channel [join $kept \n]
        close $channel
    }
    puts "view $view: $dropped set_driving_cell lines left out of [file tail $mode_sdc] and its neighbours"

    read_db $::env(HANDOFF_ODB)
    define_corners $corner
    read_liberty $kit_dir/sg13g2_stdcell/lib/$cells.lib
    foreach master $macro_masters {
        read_liberty $kit_dir/sg13g2_sram/lib/${master}_$memories.lib
    }
    set ::clock_tree_built 1
    read_sdc $sdc_dir/[file tail $mode_sdc]
    read_spef $spef
    puts "view $view: parasitics [file tail $spef]"

    # The timer must calculate delays as the sign-off timer does, or the
    # view differs from the block. The make include passes the settings
    # that its tool needs for that.
    if {[info exists ::env(HANDOFF_TIMER)] && $::env(HANDOFF_TIMER) ne ""} {
        eval $::env(HANDOFF_TIMER)
        puts "view $view: timer settings $::env(HANDOFF_TIMER)"
    }

    puts [format "view %s: clock latency clk %.3f ns, ring_clk %.3f ns" $view \
        [mean_clock_arrival clk] [mean_clock_arrival ring_clk]]
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

    write_timing_model -corner $corner -library_name $view -cell_name sma $out_dir/$view.lib
    puts [format "view %s: written in %.0f s" $view [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# ----------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------

# Ports by the clock that times them, the same in both modes. Inputs
# need setup and hold arcs, outputs a clock-to-output arc.
#   clock      ports
set port_clocks {
    clk        {up_valid up_ready up_data[*] fib_valid fib_ready fib_data[*]
                match_valid match_ready match_data[*]
                scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    ring_clk   {ring_in_data[*] ring_in_frame ring_out_data[*] ring_out_frame scan_in[7] scan_out[7]}
}

# Clocks of each reset's arcs. In shift scan_mode bypasses both
# synchronizers, so rst_n also clears the ring's core-reset flag and its
# release synchronizer.
#   mode    reset        clocks
set reset_clocks {
    func    rst_n        clk
    func    ring_rst_n   ring_clk
    shift   rst_n        {clk ring_clk}
    shift   ring_rst_n   ring_clk
}
set reset_ports {rst_n ring_rst_n}

# The test pins are held by case analysis in every mode, so they have
# no arcs.
set held_ports {scan_en scan_mode}

# A name matches itself, and a bit matches its bus written as NAME[*].
proc port_matches {patterns name} {
    return [expr {$name in $patterns || [regsub {\[\d+\]$} $name {[*]}] in $patterns}]
}

proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}

if {$step eq "check"} {
    set faults {}

    # Ports of the netlist, bit by bit
    set channel [open $::env(HANDOFF_NETLIST)]
    set netlist [read $channel]
    close $channel
    set ports {}
    set buses {}
    foreach {line direction msb lsb name} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;} $netlist] {
        dict set buses $name [list $direction $msb $lsb]
        if {$msb eq ""} {
            dict set ports $name $direction
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
    unset netlist
    puts "netlist: [dict size $ports] ports in [dict size $buses] declarations"
    if {![dict size $ports]} {
        fault "no ports found in $::env(HANDOFF_NETLIST)"
    }

    # ----------------------------------------------------------------
    # Abstract
    # ----------------------------------------------------------------

    read_lef $tech_lef
    read_lef $out_dir/sma.lef
    set tech   [[ord::get_db] getTech]
    set master [[ord::get_db] findMaster sma]
    if {$master eq "NULL"} {
        fault "the abstract has no macro sma"
    } else {
        set scale  [$tech getDbUnitsPerMicron]
        set width  [$master getWidth]
        set height [$master getHeight]
        if {$width != round($die_width * $scale) || $height != round($die_height * $scale)} {
            fault [format "abstract: size %.2f x %.2f um, die %.2f x %.2f um" \
                [expr {double($width) / $scale}] [expr {double($height) / $scale}] $die_width $die_height]
        }
        set top_number [[$tech findLayer $top_signal_layer] getNumber]
        set lef_ports {}
        set edges {}
        set supplies {}
        set pin_layers {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set kind [$mterm getSigType]
            set boxes [concat {*}[lmap pin [$mterm getMPins] { $pin getGeometry }]]
            if {![llength $boxes]} {
                fault "abstract: pin $name has no shape"
                continue
            }
            if {$kind in {POWER GROUND}} {
                foreach box $boxes {
                    if {[[$box getTechLayer] getName] ne $strap_layer} {
                        fault "abstract: supply pin $name has a shape on [[$box getTechLayer] getName]"
                    }
                }
                dict set supplies $name [list $kind [llength $boxes]]
                continue
            }
            dict set lef_ports $name [string tolower [$mterm getIoType]]

            # Every shape on a signal layer, and one at least on an edge
            set sides {}
            foreach box $boxes {
                set layer [$box getTechLayer]
                dict incr pin_layers [$layer getName]
                if {[$layer getNumber] > $top_number} {
                    fault "abstract: signal pin $name on [$layer getName], above $top_signal_layer"
                }
                if {[$box xMin] == 0}       { lappend sides left }
                if {[$box xMax] == $width}  { lappend sides right }
                if {[$box yMin] == 0}       { lappend sides bottom }
                if {[$box yMax] == $height} { lappend sides top }
            }
            set sides [lsort -unique $sides]
            if {[llength $sides] != 1} {
                fault "abstract: pin $name lies on [expr {[llength $sides] ? $sides : {no edge}}]"
                continue
            }
            dict incr edges $sides
            set planned {}
            foreach {side from to names} $pin_sides {
                if {[port_matches $names $name]} {
                    lappend planned $side
                }
            }
            if {$planned ne $sides} {
                fault "abstract: pin $name on the $sides edge, planned on [expr {[llength $planned] ? $planned : {none}}]"
            }
        }
        dict for {name direction} $ports {
            if {![dict exists $lef_ports $name]} {
                fault "abstract: no pin for port $name"
            } elseif {[dict get $lef_ports $name] ne $direction} {
                fault "abstract: pin $name is [dict get $lef_ports $name], the port $direction"
            }
        }
        dict for {name direction} $lef_ports {
            if {![dict exists $ports $name]} {
                fault "abstract: pin $name is no port of the netlist"
            }
        }
        foreach {name kind} {VDD POWER VSS GROUND} {
            if {![dict exists $supplies $name] || [lindex [dict get $supplies $name] 0] ne $kind} {
                fault "abstract: no $kind pin $name"
            }
        }

        # Obstructions on every layer from Metal1 up to the straps
        set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
        set rail_number  [[$tech findLayer $rail_layer] getNumber]
        set strap_number [[$tech findLayer $strap_layer] getNumber]
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING" || [$layer getNumber] < $rail_number
                || [$layer getNumber] > $strap_number} continue
            if {[$layer getName] ni $blocked} {
                fault "abstract: no obstruction on [$layer getName]"
            }
        }
        puts "abstract: [dict size $lef_ports] signal pins ([join [lmap {side count} $edges { list $side $count }] {, }]),\
            on [join [dict keys $pin_layers] { and }]"
        puts "abstract: supplies [join [lmap {name value} $supplies { format "%s %d shapes" $name [lindex $value 1] }] {, }]\
            on $strap_layer"
        puts "abstract: obstructions on [join $blocked {, }]"
    }

    # ----------------------------------------------------------------
    # Liberty views
    # ----------------------------------------------------------------

    # Every mode has a view at every corner, each read as a timing corner
    # of its own.
    set view_modes [expr {[info exists ::env(HANDOFF_MODES)] ? $::env(HANDOFF_MODES) : "func"}]
    set views {}
    foreach mode $view_modes {
        foreach {corner cells memories volts degrees} $view_corners {
            lappend views [list [view_name $mode $corner] $mode $corner $volts $degrees]
        }
    }
    define_corners {*}[lmap view $views { lindex $view 0 }]
    foreach item $views {
        lassign $item view mode corner volts degrees
        set file $out_dir/$view.lib
        read_liberty -corner $view $file

        # Name and conditions of the corner
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp -line {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $text -> library]} {
            fault "view $view: no library group in $file"
            continue
        }
        if {$library ne $view} {
            fault "view $view: the library is named $library"
        }
        foreach {key value} [list nom_voltage $volts nom_temperature $degrees] {
            if {![regexp -line "^\\s*$key\\s*:\\s*(\\S+)\\s*;" $text -> found] || abs($found - $value) > 1e-6} {
                fault "view $view: $key [expr {[info exists found] ? $found : {missing}}], the corner $value"
            }
            unset -nocomplain found
        }
        unset text
        set cell [[sta::find_liberty $library] find_liberty_cell sma]
        if {$cell eq "NULL"} {
            fault "view $view: no cell sma in $library"
            continue
        }

        # Pins and directions
        set view_ports {}
        set clocks {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[$port is_pwr_gnd]} continue
            set bits [list $port]
            if {[$port is_bus]} {
                set bits {}
                set members [$port member_iterator]
                while {[$members has_next]} {
                    lappend bits [$members next]
                }
                $members finish
            }
            foreach bit $bits {
                dict set view_ports [$bit name] [get_property $bit direction]
                if {[get_property $bit is_clock]} {
                    lappend clocks [$bit name]
                }
            }
        }
        $iterator finish
        dict for {name direction} $ports {
            if {![dict exists $view_ports $name]} {
                fault "view $view: no pin for port $name"
            } elseif {[dict get $view_ports $name] ne $direction} {
                fault "view $view: pin $name is [dict get $view_ports $name], the port $direction"
            }
        }
        dict for {name direction} $view_ports {
            if {![dict exists $ports $name]} {
                fault "view $view: pin $name is no port of the netlist"
            }
        }
        set clock_names [dict keys $port_clocks]
        if {[lsort $clocks] ne [lsort $clock_names]} {
            fault "view $view: clocks [lsort $clocks], expected [lsort $clock_names]"
        }

        # Arcs by the pin they end at
        set arcs {}
        foreach arc_set [$cell timing_arc_sets] {
            set from [$arc_set from]
            set from [expr {$from eq "NULL" ? "" : [$from name]}]
            set to [[$arc_set to] name]
            set role [$arc_set role]
            dict lappend arcs $to [list $role $from]
            if {$role eq "combinational"} {
                fault "view $view: combinational arc from $from to $to"
            }
        }
        set counts {}
        dict for {name direction} $view_ports {
            if {$name in $clock_names} continue
            set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
            if {[port_matches $held_ports $name]} {
                if {[llength $found]} {
                    fault "view $view: $name is held in $mode, but has arcs $found"
                }
                dict incr counts held
                continue
            }
            if {$name in $reset_ports} {
                set expected {}
                foreach {reset_mode reset reset_clock_names} $reset_clocks {
                    if {$reset_mode eq $mode && $reset eq $name} {
                        set expected $reset_clock_names
                    }
                }
                set timed [lsort -unique [lmap arc $found {
                    if {[lindex $arc 0] ni {setup recovery}} continue
                    lindex $arc 1
                }]]
                if {$timed ne [lsort $expected]} {
                    fault "view $view: reset $name has recovery or setup arcs from\
                        [expr {[llength $timed] ? $timed : {no clock}}], in $mode from [lsort $expected]"
                }
                dict incr counts reset
                continue
            }
            set clock ""
            dict for {candidate names} $port_clocks {
                if {[port_matches $names $name]} {
                    set clock $candidate
                }
            }
            if {$clock eq ""} {
                fault "view $view: $name is in no group of this check"
                continue
            }
            set needed [expr {$direction eq "output" ? {{Reg Clk to Q}} : {setup hold}}]
            foreach role $needed {
                if {[list $role $clock] ni $found} {
                    fault "view $view: $direction $name has no $role arc from $clock"
                }
            }
            dict incr counts "$direction $clock"
        }
        puts "view $view: $mode $corner, [dict size $view_ports] pins, clocks [lsort $clocks],\
            [join [lmap {group count} $counts { format "%s %d" $group $count }] {, }]"
    }

    # ----------------------------------------------------------------
    # Clock to output by corner
    # ----------------------------------------------------------------

    # The block alone in a wrapper, each corner with its own view. The
    # clocks are propagated, so that every figure holds the view's own
    # clock tree delay, and the outputs carry the constraints' 20 fF.
    set wrapper $work_dir/check/handoff_top.v
    file mkdir [file dirname $wrapper]
    set channel [open $wrapper w]
    puts $channel "// generated by flow/handoff.tcl: sma alone, for the checks of its views"
    puts $channel "module handoff_top ([join [dict keys $buses] {, }]);"
    dict for {name spec} $buses {
        lassign $spec direction msb lsb
        puts $channel [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
    }
    puts $channel "  sma u_block ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel

    read_verilog $wrapper
    link_design handoff_top

    # The period is of no matter to a clock-to-output time.
    foreach clock [dict keys $port_clocks] {
        create_clock -name $clock -period 10.0 [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_load 0.020 [all_outputs]

    set corner_names [lmap {name cells memories volts degrees} $view_corners { set name }]
    set worst {}
    foreach mode $view_modes {
        dict for {name direction} $ports {
            if {$direction ne "output"} continue
            set times {}
            foreach corner $corner_names {
                set view [view_name $mode $corner]
                set paths [find_timing_paths -unconstrained -to [get_ports $name] -path_delay max -corner $view]
                if {![llength $paths]} {
                    fault "view $view: no path to $name"
                    continue
                }
                set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
                dict set times $corner $arrival
                set clock [get_name [get_property [lindex $paths 0] startpoint_clock]]
                if {![dict exists $worst $clock $mode $corner] || $arrival > [dict get $worst $clock $mode $corner]} {
                    dict set worst $clock $mode $corner $arrival
                }
            }
            if {[dict size $times] != 3} continue
            lassign [lmap corner $corner_names { dict get $times $corner }] slow typ fast
            if {!($fast < $typ && $typ < $slow)} {
                fault [format "%s: %s clock to output %.3f ns slow, %.3f typical, %.3f fast" $name $mode $slow $typ $fast]
            }
        }
    }
    dict for {clock modes} $worst {
        dict for {mode times} $modes {
            puts [format "clock to output from %s in %s, worst: %s" $clock $mode \
                [join [lmap corner $corner_names { format "%s %.3f ns" $corner [dict get $times $corner] }] {, }]]
        }
    }

    if {[llength $faults]} {
        puts "handoff check FAIL ([llength $faults] faults)"
        exit 1
    }
    puts "handoff check PASS"
}
