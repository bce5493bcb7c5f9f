# ============================================================================
# picture.tcl  Layout picture of a routed level
# ============================================================================

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# The viewer leaves out any cell smaller than a pixel, so the level is drawn
# at this many times the size it is shown at, and the picture rule reduces it.
set scale 6

# ----------------------------------------------------------------------------
# Area and resolution
# ----------------------------------------------------------------------------
# The margin holds the pin markers outside the die.
set die [$block getDieArea]
foreach {name value} [list die_x0 [$die xMin] die_y0 [$die yMin] die_x1 [$die xMax] die_y1 [$die yMax]] {
    set $name [expr {double($value) / $unit}]
}
set margin [expr {0.03 * max($die_x1 - $die_x0, $die_y1 - $die_y0)}]
set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] \
    [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]]
set long_um [expr {max($die_x1 - $die_x0, $die_y1 - $die_y0) + 2 * $margin}]
set resolution [expr {$long_um / ($::env(SIZE) * $scale)}]
set um_per_pixel [expr {$long_um / $::env(SIZE)}]

# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------
# A macro is named where its name fits across it at the shown size, in
# letters of this size.
set label_size 11
set labels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set width_px [expr {double([$box getDX]) / $unit / $um_per_pixel}]
    set name [$inst getName]
    if {0.7 * $label_size * [string length $name] > 0.9 * $width_px} continue
    lappend labels $name black \
        [expr {double([$box xMin] + [$box xMax]) / 2 / $unit}] \
        [expr {double([$box yMin] + [$box yMax]) / 2 / $unit}]
}

# A rectangle that blocks routing on several layers is a keep-out, named
# with its layers.
set keepouts [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend keepouts $key [[$box getTechLayer] getName]
}
dict for {key layers} $keepouts {
    if {[llength $layers] < 2} continue
    lassign $key x0 y0 x1 y1
    set layers [lsort -dictionary $layers]
    lappend labels "keep-out, [lindex $layers 0] to [lindex $layers end]" white \
        [expr {double($x0 + $x1) / 2 / $unit}] [expr {double($y0 + $y1) / 2 / $unit}]
}

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
# Wires, supply straps, fillers and taps would hide the floorplan, so the
# picture keeps cells, macro obstructions, blockages and pin markers.
proc draw_picture {} {
    global area resolution labels label_size scale
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible false

    foreach {text colour x y} $labels {
        gui::add_label $x $y $text center $colour [expr {$label_size * $scale}]
    }
    save_image -area $area -resolution $resolution $::env(IMAGE)
}

# Display controls take effect only inside the viewer, so the drawing runs
# there, offscreen.
gui::show draw_picture false
