# ============================================================================
# band_congestion.tcl  Global-route congestion map of the top
# ============================================================================

# The top's settings give the routing layers and track reserve. They look
# for the slice's views beside the top's build folder, which holds the DEF.
set flow_dir [file normalize [file join [file dirname [info script]] ../../flow]]
set root [file dirname $flow_dir]
set ::env(BUILD_DIR) [file dirname [file normalize $::env(DEF)]]
source $flow_dir/common/kit.tcl
source $flow_dir/tve_top/setup.tcl

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Global route with the flow's layers and track reserve
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_routing_adjustments
global_route -allow_congestion -congestion_report_file $::env(REPORT) -verbose

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
# Usage against the tracks left after the reserve, all layers and both
# directions, over macros, blockages and the keep-out.
proc draw_map {} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild

    set block [ord::get_db_block]
    set die [$block getDieArea]
    set long_um [expr {double(max([$die dx], [$die dy])) / [$block getDbUnitsPerMicron]}]
    save_image -resolution [expr {$long_um / $::env(SIZE)}] $::env(IMAGE)
}

gui::show draw_map false
