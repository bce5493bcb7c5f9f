# ============================================================================
# floorplan.tcl  Floorplan stage: outline, scan swap, macros, pins, grid
# ============================================================================

set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set root [file dirname $flow_dir]
foreach script [lsort [glob $flow_dir/common/*.tcl]] {
    source $script
}
source $flow_dir/$block_name/setup.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_kit_views $block_lefs
read_kit_timing SS $block_libs
read_verilog $build_dir/1_synth.v
link_design $block_name
read_sdc $root/constraints/$block_name.sdc
set_kit_wires
set_kit_dont_use

# ----------------------------------------------------------------------------
# Outline, macros, pins and grid
# ----------------------------------------------------------------------------
source $flow_dir/$block_name/floorplan.tcl

report_stage 2_floorplan
save_stage 2_floorplan
