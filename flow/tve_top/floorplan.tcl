# ============================================================================
# floorplan.tcl  Top die, slices, keep-out, east block, pins and grid
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
    global unit
    return [expr {round($microns * $unit)}]
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# Twice as wide as tall, the slices' height above the band.
set slice_master [$db findMaster tve_slice]
set slice_width [expr {double([$slice_master getWidth]) / $unit}]
set slice_height [expr {double([$slice_master getHeight]) / $unit}]
set height [expr {$band_height + $slice_height}]
set width [expr {2 * $height}]
set east_x [expr {0.8 * $width}]
set keepout_y [expr {2.0 * $height / 3.0}]
if {4 * $slice_width + 3 * $channel_width > $east_x} {
    error "floorplan: four slices and their channels pass 0.8 of the die"
}
puts [format "die: %.2f x %.2f um, keep-out x %.2f-%.2f y %.2f-%.2f" $width $height $east_x $width $keepout_y $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops scan_en

# ----------------------------------------------------------------------------
# Fuse keep-out
# ----------------------------------------------------------------------------
# Rows stop at 0.8 W where they meet the keep-out, and M1 to M5 are blocked
# there, so no cell, rail or strap below M6 enters it. The row whose top
# rail lies on the keep-out's lower edge stops there too: east of 0.8 W no
# via could reach that rail without entering the blocked area.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < [to_dbu $keepout_y]} continue
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orientation [$row getOrient]
    set sites [expr {([to_dbu $east_x] - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites [$site getWidth]
}
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        [to_dbu $east_x] [to_dbu $keepout_y] [to_dbu $width] [to_dbu $height]
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# In a row above the band, all R0, with channels for supply and clock only.
for {set i 0} {$i < 4} {incr i} {
    place_macro -macro_name u_slice$i -orientation R0 -exact \
        -location [list [expr {$i * ($slice_width + $channel_width)}] $band_height]
}
set slices_end [expr {4 * $slice_width + 3 * $channel_width}]
for {set i 0} {$i < 3} {incr i} {
    set left [expr {($i + 1) * $slice_width + $i * $channel_width}]
    odb::dbBlockage_create $block [to_dbu $left] [to_dbu $band_height] \
        [to_dbu [expr {$left + $channel_width}]] [to_dbu $height]
}

# ----------------------------------------------------------------------------
# Hold buffer
# ----------------------------------------------------------------------------
# East block, under the keep-out: one column for each bank against the
# slices' side, pins east toward status, match and release. The gap between
# the columns takes the outer column's pins and no cells.
set rf_master [$db findMaster fakeregfile_128x64]
set rf_width [expr {double([$rf_master getWidth]) / $unit}]
set rf_height [expr {double([$rf_master getHeight]) / $unit}]
set stack_bottom [expr {0.048 * floor(($keepout_y - $macro_halo - 3 * $rf_height) / 0.048)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {![regexp {g_bank[^0-9]*([0-9]+)[^0-9]+g_word[^0-9]*([0-9]+)} [$inst getName] -> bank word]} {
        error "floorplan: no bank and word in [$inst getName]"
    }
    set x [expr {$east_x + $macro_halo + $bank * ($rf_width + $memory_gap)}]
    place_macro -macro_name [$inst getName] -orientation MY \
        -location [list $x [expr {$stack_bottom + $word * $rf_height}]]
}

# ----------------------------------------------------------------------------
# Replay queue
# ----------------------------------------------------------------------------
# In the band on the south edge, under the middle of the slice row where the
# return links meet, each with its own stretch of rows to the west for pins.
set rq_master [$db findMaster fakeregfile_32x46]
set rq_width [expr {double([$rq_master getWidth]) / $unit}]
set rq_spacing 14.0
set rq_start [expr {0.5 * $slices_end - 2 * ($rq_width + $rq_spacing) + $rq_spacing}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    if {![regexp {g_beat[^0-9]*([0-9]+)} [$inst getName] -> beat]} {
        error "floorplan: no beat in [$inst getName]"
    }
    place_macro -macro_name [$inst getName] -orientation R0 \
        -location [list [expr {$rq_start + $beat * ($rq_width + $rq_spacing)}] 0.0]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Row pieces in the channels and between the hold buffer's columns are
# shorter than the channel and are dropped.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_width

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 straps where the top has rows, M7 over the whole die to
# reach the slices' M6 pins, and M8/M9 feed straps for the pads. Vias between
# the upper straps get wider cut pitches to keep V6 and V8 spacing. The
# straps stand at half the pitch that was first tried (M5/M6 2.7 um, M7
# 5.4 um, M8/M9 16.2 um), since the static drop with the pads' feed points
# was 8% on VDD and 18% on VSS at the full pitch.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $feed_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $feed_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_32x46} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The slices' supply pins are M6 straps, met by the top's M7.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tve_slice \
    -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Requests on the west edge of the band, verdicts on the east edge of the east
# block, the register ring on the north edge, the rest south. The ring pins
# stand above the keep-out, east of the hold buffer's columns: M7 takes them
# down a third of the height to the east block, where they can be buffered,
# while over a slice no buffer could stand for its whole height. Vertical pins are on M7 alone, which crosses
# both the keep-out and the slices.
#
# The ring clock's pin stands apart, a few um west of the ring data pins, in
# the middle of a gap between the M7 supply pairs, so that its 95 um of wire
# down the keep-out, which the BUFx2 of the constraints drives, has no
# signal wire beside it (the clock stage gives the net a wide spacing rule).
proc ring_clock_pin_x {west_of} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    set straps [lsort -unique -integer -index 0 $straps]
    # The nearest gap west of the given x that is at least 2 um wide, that
    # is, one between two supply pairs rather than inside a pair
    set best ""
    for {set i [expr {[llength $straps] - 1}]} {$i > 0} {incr i -1} {
        set left [lindex $straps [expr {$i - 1}] 1]
        set right [lindex $straps $i 0]
        set centre [expr {($left + $right) / 2}]
        if {$centre < round($west_of * $unit) && $right - $left >= 2 * $unit} {
            set best [list $centre [expr {$right - $left}]]
            break
        }
    }
    if {$best eq ""} { error "floorplan: no gap between M7 supply pairs west of $west_of um for the ring clock pin" }
    return [expr {double([lindex $best 0]) / $unit}]
}
set ring_data_west [expr {$east_x + 30}]
set ring_clock_x [ring_clock_pin_x [expr {$ring_data_west - 3}]]
puts [format "floorplan: ring clock pin at x %.3f um, ring data pins from %.3f um" $ring_clock_x $ring_data_west]
place_pin -pin_name ring_clk -layer M7 -location [list $ring_clock_x $height] -force_to_die_boundary

set_io_pin_constraint -region [format "left:0.5-%.2f" [expr {$band_height - 0.5}]] \
    -pin_names [get_ports {req_*}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$band_height + 1}] [expr {$keepout_y - 1}]] \
    -pin_names [get_ports {verdict_*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $ring_data_west [expr {$width - 4}]] \
    -pin_names [get_ports {ring_in_* ring_out_*}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {0.62 * $width}] [expr {0.75 * $width}]] \
    -pin_names [get_ports {core_clk core_rst_n ring_rst_n scan_en scan_mode scan_in[4] scan_in[5] scan_out[4] scan_out[5]}]

# Each slice's chain leaves and enters by its own scan pins.
for {set i 0} {$i < 4} {incr i} {
    set left [expr {$i * ($slice_width + $channel_width)}]
    set_io_pin_constraint -pin_names [get_ports [list "scan_in\[$i\]" "scan_out\[$i\]"]] \
        -region [format "bottom:%.2f-%.2f" [expr {$left + 0.42 * $slice_width}] [expr {$left + 0.55 * $slice_width}]]
}
place_pins -hor_layers {M4 M6} -ver_layers M7 -corner_avoidance 2
