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

save_stage 6_final
write_verilog -remove_cells $filler_cells $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
write_sdc $build_dir/6_final.sdc

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_stage 6_final
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
set out [open $build_dir/reports/6_final.txt a]
puts $out "router_markers $markers"
puts $out "wiring_faults $opens"
close $out
