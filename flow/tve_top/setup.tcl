# ============================================================================
# setup.tcl  Top settings by stage
# ============================================================================

# The slice's views come from the same build folder as the top.
set slice_views [file normalize [file join [file dirname $::env(BUILD_DIR)] tve_slice views]]
set block_lefs  [list $slice_views/tve_slice.lef]
set block_libs  [list $slice_views/tve_slice_CORNER.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set top_routing_layer  M7

# The slice outline assumes the same band and channel.
set band_height        43.2
set channel_width      10.8

set memory_gap         4.32
set macro_halo         1.0
set slice_halo         1.0
set tap_distance       25

# Feed straps on M8 and M9, a pair every 16.2 um, so that pads at most
# 35 um apart per rail each land on a strap of their rail
set feed_pitch         16.2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.60
set spare_pitch        28.0

# Rows end under the slices' halo and at the keep-out, a third of the die
# from its north edge, so the band and the east block below the keep-out
# each get bands of their own (um).
proc spare_regions {} {
    set block [ord::get_db_block]
    set height [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]
    set keepout_y [expr {2.0 * $height / 3.0}]
    return [list [list 0.0 $::band_height] [list $::band_height $keepout_y] [list $keepout_y $height]]
}

# Groups beside the register block, for the sticky stale-epoch bit of A1,
# and the ring-clock groups beside the ring stop
proc spare_extra_places {} {
    return [list \
        [list *u_spare_regs* [unit_centre u_control.u_reg_block.]] \
        [list *u_spare_ring* [unit_centre u_control.u_ring_stop.]]]
}

# Chains 0 to 3 run inside the slices and come out here; 4 takes the top's
# core_clk flops and 5 its ring_clk flops.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    for {set i 0} {$i < 4} {incr i} {
        set slice_out [[$block findInst u_slice$i] findITerm scan_out]
        set net [$slice_out getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "slice${i}_scan_out"]
            $slice_out connect $net
        }
        drive_port "scan_out\[$i\]" $net
        puts "scan: chain $i through u_slice$i"
    }
    stitch_chain [scan_flops_by_place core_clk 5.4] {scan_in[4]} {scan_out[4]}
    stitch_chain [scan_flops_by_place ring_clk 5.4] {scan_in[5]} {scan_out[5]}
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Port paths into the ingress registers met hold at FF by under 1 ps with
# 5 ps, so the top repairs to 10 (ps).
set hold_margin        10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment   0.25

# Worst setup slack at global route from which detailed routing may start,
# 5% of the core period (ps)
set route_slack_floor  34
