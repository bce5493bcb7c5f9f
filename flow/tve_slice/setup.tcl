# ============================================================================
# setup.tcl  Slice settings by stage
# ============================================================================

set block_lefs {}
set block_libs {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilisation        0.62
set top_routing_layer  M6

# The slice's height is set by the top: four slices and three channels fill
# 0.8 of a die twice as wide as tall, above the band.
set band_height        43.2
set channel_width      10.8

set memory_gap         4.32
set memory_stack_gap   0.576
set macro_halo         1.0
set tap_distance       25

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.65
set spare_pitch        28.0

# Groups beside the verdict unit, for the zero-length write check of A1
proc spare_extra_places {} {
    return [list [list *u_spare_verdict* [unit_centre u_verdict_unit.]]]
}

# One chain on core_clk, stitched by place
proc stitch_scan_chains {} {
    stitch_chain [scan_flops_by_place core_clk 5.4] scan_in scan_out
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Hold inside the slice reads a few ps worse in flat timing across the
# hierarchy than alone, so the slice repairs hold to a wider margin (ps).
set hold_margin        12

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment   0.25

# Worst setup slack at global route from which detailed routing may start,
# 5% of the core period (ps)
set route_slack_floor  34
