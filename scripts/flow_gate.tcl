# ============================================================================
# flow_gate.tcl  Layout and timing checks of one routed level
# ============================================================================

set task      $::env(GATE_TASK)
set platform  $::env(PLATFORM_DIR)
set def_file  $::env(GATE_DEF)
set work      $::env(GATE_WORK)

# ----------------------------------------------------------------------------
# Abstracts and layout
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $platform/lef/$memory.lef
}
foreach lef $::env(GATE_BLOCK_LEFS) {
    read_lef $lef
}

if {$task eq "timing"} {
    set corner $::env(GATE_CORNER)
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
        }
    }
    foreach lib $::env(GATE_BLOCK_LIBS) {
        read_liberty [string map [list CORNER $corner] $lib]
    }
    foreach memory {fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46} {
        read_liberty $platform/lib/NLDM/$memory.lib
    }
}

read_def $def_file
set block [ord::get_db_block]
puts "GATE_INFO instances [llength [$block getInsts]] nets [llength [$block getNets]]"

if {$task eq "layout"} {

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------
    # Every block instance must be FIXED inside the die and clear of the
    # others. The database holds a DEF FIXED as FIRM or LOCKED.
    set die [$block getDieArea]
    set macros {}
    set illegal 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set status [$inst getPlacementStatus]
        set box [$inst getBBox]
        set faults {}
        if {$status ni {FIRM LOCKED}} {
            lappend faults "status $status"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "outside die"
        }
        foreach other $macros {
            lassign $other name x1 y1 x2 y2
            if {min($x2, [$box xMax]) > max($x1, [$box xMin]) && min($y2, [$box yMax]) > max($y1, [$box yMin])} {
                lappend faults "overlaps $name"
            }
        }
        lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[llength $faults]} {
            incr illegal
            puts "GATE_ITEM illegal_macros [$inst getName] [join $faults {, }]"
        }
    }
    puts "GATE_INFO macros [llength $macros]"
    puts "GATE illegal_macros $illegal"

    # ------------------------------------------------------------------------
    # Cell placement
    # ------------------------------------------------------------------------
    # The checker stops with an error once it finds a fault; its report
    # holds one entry per misplaced cell.
    set report $work/check_placement.rpt
    file delete $report
    set failed [catch {check_placement -verbose -report_file_name $report} message]
    set misplaced 0
    if {[file exists $report]} {
        set in [open $report]
        set text [read $in]
        close $in
        set misplaced [regexp -all {"name"\s*:} $text]
    }
    if {$failed && !$misplaced} {
        puts "GATE_ITEM illegal_cells $message"
        set misplaced 1
    }
    puts "GATE illegal_cells $misplaced"

    # ------------------------------------------------------------------------
    # Supplies
    # ------------------------------------------------------------------------
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                set want VDD
            } elseif {$type eq "GROUND"} {
                set want VSS
            } else {
                continue
            }
            set net [$iterm getNet]
            set name [expr {$net eq "NULL" ? "none" : [$net getName]}]
            if {$name ne $want} {
                incr unconnected
                if {$unconnected <= 20} {
                    puts "GATE_ITEM unconnected_supplies [$inst getName]/[[$iterm getMTerm] getName] on $name"
                }
            }
        }
    }

    # The grid checker lists every shape and instance that no stripe reaches.
    foreach net {VDD VSS} {
        set report $work/power_grid_$net.rpt
        file delete $report
        set failed [catch {check_power_grid -net $net -error_file $report} message]
        set faults 0
        if {[file exists $report]} {
            set in [open $report]
            while {[gets $in line] >= 0} {
                if {[string match "violation type:*" $line]} {
                    incr faults
                }
            }
            close $in
        }
        if {$failed || $faults} {
            puts "GATE_ITEM unconnected_supplies $net: $faults unconnected shapes and instances ($report)"
            incr unconnected [expr {max($faults, 1)}]
        }
    }
    puts "GATE unconnected_supplies $unconnected"

    # ------------------------------------------------------------------------
    # Signal wiring
    # ------------------------------------------------------------------------
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2} continue
        if {[$net getWire] eq "NULL" && ![llength [$net getSWires]]} {
            incr unrouted
            if {$unrouted <= 20} {
                puts "GATE_ITEM unrouted_nets [$net getName] ($pins pins)"
            }
        }
    }
    puts "GATE unrouted_nets $unrouted"

    # ------------------------------------------------------------------------
    # Router markers, on request
    # ------------------------------------------------------------------------
    # The open router's checker on this DEF finds classes that the flow's
    # router and sign-off pass, and takes about 20 GB on a slice, so its
    # count is shown and not judged.
    if {[info exists ::env(GATE_RECHECK_DRC)] && $::env(GATE_RECHECK_DRC)} {
        set report $work/router_drc.rpt
        file delete $report
        drt::check_drc -output_file $report
        set markers 0
        set in [open $report]
        while {[gets $in line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr markers
            }
        }
        close $in
        puts "GATE_INFO router_drc_recheck $markers"
    }
}

if {$task eq "timing"} {
    set mode $::env(SIGNOFF_MODE)

    # ------------------------------------------------------------------------
    # Parasitics and constraints
    # ------------------------------------------------------------------------
    # The port budgets in the SDC take the mean arrival of the built tree,
    # so the parasitics come first and the tree counts as built.
    read_spef $::env(GATE_SPEF)
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    puts "GATE_SDC_BEGIN"
    flush stdout
    read_sdc $::env(GATE_SDC)
    puts "GATE_SDC_END"
    flush stdout
    set_propagated_clock [all_clocks]

    # The timer passes no rising edge through a clock gate whose SE is held
    # at 1, as in shift, and would leave its registers unclocked. The gate's
    # clock arc does not depend on SE, so SE is held at 0 here instead.
    foreach instance [get_cells -hierarchical *] {
        if {![get_property $instance is_clock_gate]} continue
        set enable [get_pins -quiet [get_full_name $instance]/SE]
        if {[llength $enable]} { set_case_analysis 0 $enable }
    }

    report_parasitic_annotation

    # ------------------------------------------------------------------------
    # Constraint coverage
    # ------------------------------------------------------------------------
    with_output_to_variable setup_text {
        check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
    }
    set unconstrained 0
    foreach line [split $setup_text \n] {
        if {[regexp {There (?:are|is) (\d+) } $line -> count]} {
            incr unconstrained $count
        }
        if {[string trim $line] ne ""} {
            puts "GATE_ITEM unconstrained_$mode $line"
        }
    }
    puts "GATE unconstrained_$mode $unconstrained"

    # ------------------------------------------------------------------------
    # Slack
    # ------------------------------------------------------------------------
    # Setup is judged at the slow corner and hold at the fast one.
    if {$corner eq "SS"} {
        set side max
        set item setup_ss_$mode
    } else {
        set side min
        set item hold_ff_$mode
    }
    report_checks -path_delay $side -group_path_count 3 -digits 1
    set slack [worst_slack -$side]
    puts "GATE_INFO $item tns [format %.1f [total_negative_slack -$side]]"
    if {abs($slack) > 1e20} {
        puts "GATE_ITEM $item no constrained path"
        puts "GATE $item none"
    } else {
        puts "GATE $item [format %.1f $slack]"
    }
}

puts "GATE_DONE $task"
