# ============================================================================
# a1_final.tcl  Stepping A1 database, netlist and parasitics
# ============================================================================

set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set root [file dirname $flow_dir]
foreach script [lsort [glob $flow_dir/common/*.tcl]] {
    source $script
}
source $flow_dir/$block_name/setup.tcl
# The slice's views of the stepping at hand, for the top
if {[info exists ::env(BLOCK_VIEWS)]} {
    set block_lefs [list $::env(BLOCK_VIEWS)/tve_slice.lef]
    set block_libs [list $::env(BLOCK_VIEWS)/tve_slice_CORNER.lib]
}

# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------
# The patch's DEF keeps every other net as A0 has it, so the changed nets'
# entries, and any via the router defined for them, are copied in from the
# routing session and nothing else.
set changed {}
set in [open $build_dir/6_1_patch_nets.txt]
foreach name [split [string trim [read $in]] \n] {
    dict set changed $name 1
}
close $in

set routed {}
set vias {}
set section ""
set entry ""
set in [open $build_dir/6_2_route.def]
while {[gets $in line] >= 0} {
    if {[regexp {^(VIAS|NETS|SPECIALNETS) } $line -> section]} continue
    if {[string match "END *" $line]} {
        set section ""
        continue
    }
    if {$section eq "VIAS"} {
        if {[regexp {^\s+- (\S+)} $line -> via]} {
            dict set vias $via $line
        } else {
            dict append vias $via \n$line
        }
    } elseif {$section eq "NETS"} {
        if {$entry eq "" && [regexp {^\s+- (\S+)} $line -> name]} {
            set entry $name
            set text {}
        }
        if {$entry ne ""} {
            lappend text $line
            if {[string match "*;" [string trimright $line]]} {
                if {[dict exists $changed $entry]} {
                    dict set routed $entry $text
                }
                set entry ""
            }
        }
    }
}
close $in
if {[dict size $routed] != [dict size $changed]} {
    error "a1: the routing session holds [dict size $routed] of [dict size $changed] changed nets"
}

set in [open $build_dir/6_1_patch.def]
set out [open $build_dir/6_3_splice.def w]
set section ""
set skip 0
while {[gets $in line] >= 0} {
    if {[regexp {^VIAS (\d+) ;} $line -> count]} {
        set section VIAS
        set known {}
        continue
    }
    if {$section eq "VIAS"} {
        if {[regexp {^\s+- (\S+)} $line -> via]} {
            dict set known $via $line
        } elseif {$line ne "END VIAS"} {
            dict append known $via \n$line
        } else {
            dict for {name text} $vias {
                if {![dict exists $known $name]} {
                    dict set known $name $text
                }
            }
            puts $out "VIAS [dict size $known] ;"
            puts $out [join [dict values $known] \n]
            puts $out $line
            set section ""
        }
        continue
    }
    if {[regexp {^NETS } $line]} {
        set section NETS
    } elseif {$line eq "END NETS"} {
        set section ""
    } elseif {$section eq "NETS" && !$skip && [regexp {^\s+- (\S+)} $line -> name] && [dict exists $routed $name]} {
        puts $out [join [dict get $routed $name] \n]
        set skip 1
    }
    if {$skip} {
        if {[string match "*;" [string trimright $line]]} {
            set skip 0
        }
        continue
    }
    puts $out $line
}
close $in
close $out

# ----------------------------------------------------------------------------
# Database and checks
# ----------------------------------------------------------------------------
read_kit_corners {SS FF} $block_libs
read_kit_views $block_lefs
read_def $build_dir/6_3_splice.def
set ::clock_tree_built 1
read_sdc $root/constraints/$block_name.sdc
set_propagated_clock [all_clocks]
set_kit_wires

set markers [route_markers $build_dir/reports/6_final_markers.rpt]
set opens [check_wiring]
puts "a1: $markers router markers, $opens wiring faults"

# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------
# Pins of the changed nets over a slew or capacitance limit, from the
# timer's violator list at the corners loaded. A line of that list that
# does not parse stops the stage.
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc changed_limit_misses {changed report} {
    set block [ord::get_db_block]
    set pins {}
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "a1: changed net $name is not in the database"
        }
        foreach iterm [$net getITerms] {
            dict set pins [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] [plain $name]
        }
        foreach bterm [$net getBTerms] {
            dict set pins [plain [$bterm getName]] [plain $name]
        }
    }
    report_check_types -max_slew -max_capacitance -violators > $report
    set misses {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || $line in {"max slew" "max capacitance"} || [regexp {^-+$} $line]
            || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
            close $in
            error "a1: unparsed line in $report: $line"
        }
        if {[dict exists $pins $pin]} {
            lappend misses "$pin ([dict get $pins $pin], slack $slack)"
        }
    }
    close $in
    return $misses
}

save_stage 6_final
write_verilog -remove_cells $filler_cells $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
write_sdc $build_dir/6_final.sdc

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_stage 6_final
set misses [changed_limit_misses $changed $build_dir/reports/6_final_limits.txt]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
set out [open $build_dir/reports/6_final.txt a]
puts $out "router_markers $markers"
puts $out "wiring_faults $opens"
puts $out "changed_net_limit_misses [llength $misses]"
close $out
foreach miss $misses {
    puts "a1: over its limit: $miss"
}
# A failed stage leaves no database, so that make runs it again.
if {$markers || $opens || [llength $misses]} {
    file delete -force $build_dir/6_final.odb
    error "a1: $markers router markers, $opens wiring faults and [llength $misses] changed-net pins over a limit"
}
