# ============================================================================
# floorplan.tcl  Slice outline, round-key columns, pins and grid
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline from measured area
# ----------------------------------------------------------------------------
# Flops count at their scan twins' size, since they are swapped next.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Height from w = 0.4 (band + h) - 0.75 channel and w h = area, then snapped
# to 8 rows and 20 sites, width down and height up, to keep the top's row.
proc slice_outline {area} {
    global band_height channel_width
    set linear [expr {0.4 * $band_height - 0.75 * $channel_width}]
    set height [expr {(-$linear + sqrt($linear * $linear + 1.6 * $area)) / 0.8}]
    set height [expr {2.16 * ceil($height / 2.16)}]
    set width [expr {1.08 * floor((0.4 * ($band_height + $height) - 0.75 * $channel_width) / 1.08)}]
    return [list $width $height]
}

set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $unit / $unit}]
lassign [slice_outline [expr {($cell_area + $macro_area) / $utilisation}]] width height
# Taps stand in every other row at the tap distance, endcaps in every row.
set taps [expr {($height / 0.27) * (2 + 0.5 * ceil($width / $tap_distance))}]
lassign [slice_outline [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilisation}]] width height
puts [format "outline: cells %.0f um2, macros %.0f um2, about %.0f taps, %.2f x %.2f um" \
    $cell_area $macro_area $taps $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops scan_en

# ----------------------------------------------------------------------------
# Round-key memories
# ----------------------------------------------------------------------------
# Two columns on each long edge, north to south in rows of two stages, with
# pins toward the middle. Stages 0 to 7 climb the west half and 8 to 15 come
# down the east half, so stages 15 and 0 meet at the south end beside the
# inject logic. The narrow gap between a pair of columns is for the outer
# column's pins and takes no cells: tapcell drops its row pieces.
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    if {![regexp {stage[^0-9]*([0-9]+)} [$inst getName] -> stage]} {
        error "floorplan: no stage index in [$inst getName]"
    }
    dict set rams $stage $inst
}
if {[dict size $rams] != 16} {
    error "floorplan: [dict size $rams] round-key memories, 16 expected"
}

set ram_master [$db findMaster fakeram7_256x32]
set ram_width [expr {double([$ram_master getWidth]) / $unit}]
set ram_height [expr {double([$ram_master getHeight]) / $unit}]
set column_x [dict create \
    west_outer 0.0 \
    west_inner [expr {$ram_width + $memory_gap}] \
    east_inner [expr {$width - 2 * $ram_width - $memory_gap}] \
    east_outer [expr {$width - $ram_width}]]
# Stacked memories keep a gap, since the lowest pin of each lies on its
# bottom edge and a wire into it is too near the obstruction of the one below.
set stack_pitch [expr {$ram_height + $memory_stack_gap}]
set stack_bottom [expr {0.048 * floor(($height - 4 * $ram_height - 3 * $memory_stack_gap) / 0.048)}]

dict for {stage inst} $rams {
    if {$stage < 8} {
        set row [expr {$stage / 2}]
        set column [expr {$stage % 2 ? "west_outer" : "west_inner"}]
        set orientation MY
    } else {
        set row [expr {3 - ($stage - 8) / 2}]
        set column [expr {$stage % 2 ? "east_inner" : "east_outer"}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -orientation $orientation \
        -location [list [dict get $column_x $column] [expr {$stack_bottom + $row * $stack_pitch}]]
}

# ----------------------------------------------------------------------------
# Epoch memory
# ----------------------------------------------------------------------------
# South-east corner, pins west, beside the verdict unit and below stage 15.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set epoch_master [$inst getMaster]
        place_macro -macro_name [$inst getName] -orientation R0 \
            -location [list [expr {$width - double([$epoch_master getWidth]) / $unit}] 0.0]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $memory_gap

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps, supply pins on M6 for the top's M7.
# Straps stand 2.7 um apart: at 5.4 the rails beside the memory columns
# reached their first via 5.4 um away (the strap over the halo gets none),
# and the slice's drop was 1.2% against its share of 0.75%.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The memories' supply pins are M4 bars, joined by the M5 straps above them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_128x64} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# All on the south edge, by interface: dispatch under the inject logic in the
# west, clock, reset and scan in the middle, return and config toward the
# verdict unit and epoch memory in the east.
proc south_span {from to} {
    global width
    return [format "bottom:%.2f-%.2f" [expr {$from * $width}] [expr {$to * $width}]]
}
set_io_pin_constraint -region [south_span 0.08 0.34] -pin_names [get_ports {dispatch_*}]
set_io_pin_constraint -region [south_span 0.34 0.44] -pin_names [get_ports {core_clk core_rst_n scan_*}]
set_io_pin_constraint -region [south_span 0.44 0.64] -pin_names [get_ports {return_*}]
set_io_pin_constraint -region [south_span 0.64 0.88] -pin_names [get_ports {config_*}]
# Pins stand four tracks apart: at two, the top's vias onto neighbouring
# pins broke spacing at almost every pin.
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 4 -min_distance_in_tracks
