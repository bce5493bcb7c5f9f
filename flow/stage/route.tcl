# ============================================================================
# route.tcl  Detailed route stage
# ============================================================================

set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set root [file dirname $flow_dir]
foreach script [lsort [glob $flow_dir/common/*.tcl]] {
    source $script
}
source $flow_dir/$block_name/setup.tcl

read_kit_corners {SS FF} $block_libs
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $root/constraints/$block_name.sdc
set_propagated_clock [all_clocks]
set_kit_wires
set_kit_dont_use

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1
set markers [route_markers $build_dir/reports/5_2_route_markers.rpt]
puts "route: $markers markers after detailed routing"
set opens [check_wiring]
puts "route: $opens wiring faults"

save_stage 5_2_route

# Timing on the extracted routes, for the record and the ECO that follows
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_stage 5_2_route
set out [open $build_dir/reports/5_2_route.txt a]
puts $out "router_markers $markers"
puts $out "wiring_faults $opens"
close $out
