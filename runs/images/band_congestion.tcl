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
# Each gcell's track usage against its capacity, over all layers and both
# directions. Macros, blockages and the keep-out are drawn beneath.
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
    gui::dump_heatmap Routing $::env(DUMP)

    # The band and twice its height, which takes in the foot of the slices
    # and of the east block
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die dx]) / $unit}]
    set height [expr {2.0 * $::band_height}]
    save_image -area [list -4 -4 [expr {$width + 4}] $height] \
        -resolution [expr {($width + 8) / $::env(SIZE)}] $::env(IMAGE)
}

gui::show draw_map false
