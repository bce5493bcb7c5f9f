# ============================================================================
# global_route.tcl  Global route stage: congestion, repair, antennas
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
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $root/constraints/$block_name.sdc
set_propagated_clock [all_clocks]
set_kit_wires
set_kit_dont_use
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_routing_adjustments

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow past the real tracks stops the stage here, with the crowded
# places in the report. Demand within the tracks that are held back for the
# detailed router only warns.
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt_unrepaired

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design_with_test_nets -slew_margin 20
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_kit_antennas

estimate_parasitics -global_routing
check_placement
report_stage 5_1_grt
report_port_registers 5_1_grt
save_stage 5_1_grt

# Detailed routing starts only on a design within reach of timing closure.
set wns [sta::worst_slack -max]
if {$wns < -$route_slack_floor} {
    error [format "global route: WNS %.1f ps is below -%.1f ps; detailed routing would not close it" $wns $route_slack_floor]
}
