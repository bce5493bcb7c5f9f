# ============================================================================
# clock.tcl  Clock tree stage: tree, port budgets, setup and hold repair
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
read_db $build_dir/3_place.odb
read_sdc $root/constraints/$block_name.sdc
set_kit_wires
set_kit_dont_use
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set memory_clocks [detach_memory_clocks]
source $flow_dir/$block_name/clock.tcl
attach_memory_clocks $memory_clocks

# Port budgets now count from the registers' mean clock arrival, so the
# constraints are read again behind the tree.
set ::clock_tree_built 1
read_sdc $root/constraints/$block_name.sdc

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 4_cts_unrepaired
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew > $build_dir/reports/4_cts_skew.txt
report_clock_latency > $build_dir/reports/4_cts_latency.txt
report_port_registers 4_cts
save_stage 4_cts
