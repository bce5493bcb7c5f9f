# ============================================================================
# stage.tcl  Saving and reporting a stage
# ============================================================================

# Database and DEF of a stage under the block's build folder
proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Area, flavour mix and utilisation, as cells, taps and macros over the core
proc report_area {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set taps 0
    set tap_area 0.0
    set macro_area 0.0
    set flavours {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_SPACER"} {
            continue
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
                dict incr flavours $vt
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
    set lines {}
    lappend lines [format "%-22s %10d" cells $cells]
    lappend lines [format "%-22s %10.1f" cell_area_um2 $cell_area]
    lappend lines [format "%-22s %10d" taps $taps]
    lappend lines [format "%-22s %10.1f" tap_area_um2 $tap_area]
    lappend lines [format "%-22s %10.1f" macro_area_um2 $macro_area]
    lappend lines [format "%-22s %10.1f" core_area_um2 $core_area]
    lappend lines [format "%-22s %10.2f" core_width_um [expr {double([$core dx]) / $unit}]]
    lappend lines [format "%-22s %10.2f" core_height_um [expr {double([$core dy]) / $unit}]]
    lappend lines [format "%-22s %10.1f" utilisation_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
    lappend lines [format "%-22s %10.1f" free_utilisation_pct [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]]
    dict for {vt count} $flavours {
        lappend lines [format "%-22s %10.1f" "${vt}VT_pct" [expr {$cells ? 100.0 * $count / $cells : 0}]]
    }
    return [join $lines \n]
}

# Timing and area of a stage, in the build folder's reports
proc report_stage {name} {
    global build_dir
    file mkdir $build_dir/reports
    set report $build_dir/reports/$name.txt
    set out [open $report w]
    puts $out [report_area]
    puts $out ""
    puts $out "wns_ps [format %.1f [sta::worst_slack -max]]"
    puts $out "tns_ps [format %.1f [sta::total_negative_slack -max]]"
    puts $out "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
    close $out
    report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts [report_area]
    puts "$name: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
}

# Router markers as the router's own checker finds them, every kind counted,
# with their places in the report
proc route_markers {report} {
    detailed_route -check_only -output_drc $report
    set count 0
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $in
    return $count
}

# Scan enable and mode are held by case analysis in both modes, which hides
# the slew of their trees from repair, so they are repaired with it lifted.
proc repair_design_with_test_nets {args} {
    set held [get_ports {scan_en scan_mode}]
    unset_case_analysis $held
    repair_design {*}$args
    set_case_analysis 0 $held
}

# The abstract's obstructions reach past the outline by the rails that
# overhang it (23 nm), and there they short every wire of the top that meets
# a pin from outside, so they are cut back to the outline.
proc clip_abstract_obstructions {lef} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set bounds [list [expr {double([$die xMin]) / $unit}] [expr {double([$die yMin]) / $unit}] \
        [expr {double([$die xMax]) / $unit}] [expr {double([$die yMax]) / $unit}]]
    lassign $bounds left bottom right top
    set in [open $lef]
    set lines [split [read $in] \n]
    close $in
    set out [open $lef w]
    set in_obstruction 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
            set line [format "%sRECT  %g %g %g %g ;" $indent [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] \
                [expr {min($x2, $right)}] [expr {min($y2, $top)}]]
        }
        puts $out $line
    }
    close $out
}

# The buffers that buffer_ports put on the data ports are kept as they are,
# since timing repair may otherwise take one out and leave a port that
# meets logic directly.
proc protect_port_buffers {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set pin [[$iterm getMTerm] getName]
            if {([$bterm getIoType] eq "INPUT" && $pin eq "A") || ([$bterm getIoType] eq "OUTPUT" && $pin eq "Y")} {
                lappend names [$inst getName]
            }
        }
    }
    if {[llength $names]} {
        set_dont_touch [get_cells $names]
    }
    puts "ports: [llength $names] port buffers kept"
}
