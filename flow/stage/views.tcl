# ============================================================================
# views.tcl  Abstract and timing view of a routed block, one corner
# ============================================================================

set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set view $::env(VIEW)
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
file mkdir $build_dir/views

# The supply straps and the via stacks on the outermost rails stand up to
# 23 nm past the outline, where the abstract, clipped to the outline, does
# not show them. The part of each such shape that lies outside the outline,
# on V2 to M7, is added as an obstruction of its own, so that the top's
# router keeps the kit's spacing from it (scripts/metal_gaps.drc measures that
# spacing in the merged layout). Past the outline, M1 and M2 hold only the
# rails, which the top's rails meet on the same net.
proc add_outline_overhangs {lef} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set layers {V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}
    set rects [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
                foreach box $boxes {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni $layers} continue
                    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
                    # Each side that passes the outline gives the strip beyond it.
                    set strips {}
                    if {$y1 < [$die yMin]} { lappend strips [list $x1 $y1 $x2 [$die yMin]] }
                    if {$y2 > [$die yMax]} { lappend strips [list $x1 [$die yMax] $x2 $y2] }
                    if {$x1 < [$die xMin]} { lappend strips [list $x1 $y1 [$die xMin] $y2] }
                    if {$x2 > [$die xMax]} { lappend strips [list [$die xMax] $y1 $x2 $y2] }
                    foreach strip $strips {
                        dict set rects [list $layer {*}$strip] 1
                    }
                }
            }
        }
    }
    set in [open $lef]
    set lines [split [read $in] \n]
    close $in
    set out [open $lef w]
    set in_obstruction 0
    set added 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            foreach key [lsort [dict keys $rects]] {
                lassign $key layer x1 y1 x2 y2
                puts $out "    LAYER $layer ;"
                puts $out [format "     RECT  %g %g %g %g ;" [expr {$x1 / $unit}] [expr {$y1 / $unit}] \
                    [expr {$x2 / $unit}] [expr {$y2 / $unit}]]
                incr added
            }
        }
        puts $out $line
    }
    close $out
    puts "add_outline_overhangs: $added obstructions past the outline"
}

# The views come from the routed database with extracted wires, so that the
# top sees the slice's own insertion delay. One corner is loaded in a
# session, since a model written with several takes the slow corner's
# clock-to-output for the fast one too.
if {$view eq "LEF"} {
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$block_name.lef
    clip_abstract_obstructions $build_dir/views/$block_name.lef
    add_outline_overhangs $build_dir/views/$block_name.lef
} else {
    read_kit_timing $view $block_libs
    read_db $build_dir/6_final.odb
    set ::clock_tree_built 1
    read_sdc $build_dir/views/$block_name.sdc
    set_propagated_clock [all_clocks]
    set_kit_wires
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
    write_timing_model -library_name ${block_name}_$view $build_dir/views/${block_name}_$view.lib
}
