# ============================================================================
# place.tcl  Placement stage: global, spares, scan chains, repair, legal
# ============================================================================

set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set root [file dirname $flow_dir]
foreach script [lsort [glob $flow_dir/common/*.tcl]] {
    source $script
}
source $flow_dir/$block_name/setup.tcl

read_kit_timing SS $block_libs
read_db $build_dir/2_floorplan.odb
read_sdc $root/constraints/$block_name.sdc
set_kit_wires
set_kit_dont_use
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Spare gates are protected first, since the timing-driven placer otherwise
# removes their buffers and inverters, whose outputs are open.
protect_spares
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Spares and scan chains
# ----------------------------------------------------------------------------
place_spare_groups $spare_pitch [spare_extra_places]
stitch_scan_chains

# Every port that switches gets a buffer of its own, the scan outputs too,
# so it is placed after the chains are stitched.
buffer_ports
protect_port_buffers

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design_with_test_nets -slew_margin 20
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
detailed_placement
estimate_parasitics -placement
report_stage 3_place_unrepaired
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
lassign [spare_reach 20.0] farthest beyond
set out [open $build_dir/reports/3_place.txt a]
puts $out [format "spare_reach_um %.1f (cells beyond 20 um: %d)" $farthest $beyond]
close $out
puts [format "spares: farthest cell %.1f um from a group, %d cells beyond 20 um" $farthest $beyond]
save_stage 3_place
write_verilog $build_dir/3_place.v
