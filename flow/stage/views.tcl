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

# The views come from the routed database with extracted wires, so that the
# top sees the slice's own insertion delay. One corner is loaded in a
# session, since a model written with several takes the slow corner's
# clock-to-output for the fast one too.
if {$view eq "LEF"} {
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$block_name.lef
    clip_abstract_obstructions $build_dir/views/$block_name.lef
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
