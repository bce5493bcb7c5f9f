# ============================================================================
# picture.tcl  Layout picture of a routed level
# ============================================================================

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Signal wires and fillers would hide the floorplan at this size, so the
# picture shows cells, memories, blocks and the supply grid.
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# The longer side of the die gets the size given in pixels.
set block [ord::get_db_block]
set die [$block getDieArea]
set long_um [expr {double(max([$die dx], [$die dy])) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$long_um / $::env(SIZE)}] $::env(IMAGE)
