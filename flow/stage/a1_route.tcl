# ============================================================================
# a1_route.tcl  Routing of the ECO's nets, other wires held
# ============================================================================

set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set root [file dirname $flow_dir]
foreach script [lsort [glob $flow_dir/common/*.tcl]] {
    source $script
}
source $flow_dir/$block_name/setup.tcl
# The slice's views of the stepping at hand, for the top
if {[info exists ::env(BLOCK_VIEWS)]} {
    set block_lefs [list $::env(BLOCK_VIEWS)/tve_slice.lef]
}

# The router moves wires of nets that it was not asked to route, and FIXED
# wires stall it, so this session holds every other net as a special net
# whose shapes are fixed obstacles. Only the changed nets' routing is kept
# from it. It reads the DEF, because nets made special in a session read
# from a database have crashed the router.
read_kit_views $block_lefs
read_def $build_dir/6_1_patch.def
set block [ord::get_db_block]

set changed {}
set in [open $build_dir/6_1_patch_nets.txt]
foreach name [split [string trim [read $in]] \n] {
    dict set changed $name 1
}
close $in

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# A held net keeps only the layer's own spacing to the new wires, so a net
# with a wider rule, such as a clock net, also gets a blockage around each
# of its wires as wide as the rule's extra spacing. Without it the new
# wires of run R18 ran beside a core clock net at the least spacing, and
# that net's load buffer saw 61.8 ps of slew at SS against 57.9 in A0.
# The blockages live in this session alone.
proc extra_spacing {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return 0
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 0
    }
    return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

set held 0
set shapes 0
set blockages {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            set layer [$shape getTechLayer]
            odb::dbSBox_create $special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            set extra [extra_spacing $net $layer]
            if {$extra > 0} {
                lappend blockages [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] \
                    [expr {[$box yMin] - $extra}] [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]]
            }
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "a1: $held nets held with $shapes shapes and [llength $blockages] blockages for wider rules, [dict size $changed] nets to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_routing_adjustments

# Long nets that the patch names go on M6-M7, whose resistance per micron
# is about 60% of M4's. A wider rule does not hold on this kit: the router
# keeps the least width wherever the cuts under a wide wire would have to be
# as wide as the metal.
set upper {}
set in [open $build_dir/6_1_upper_nets.txt]
foreach name [split [string trim [read $in]] \n] {
    if {$name eq ""} continue
    if {[$block findNet $name] eq "NULL" || ![dict exists $changed $name]} {
        error "a1: upper-layer net $name is not among the nets to route"
    }
    lappend upper $name
}
close $in
if {[llength $upper]} {
    set_net_routing -layers M6-M7 $upper
    puts "a1: [llength $upper] nets asked on M6-M7: $upper"
}
global_route -verbose
detailed_route -output_drc $build_dir/reports/6_2_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1

# The blockages go before the check, which judges the wires alone.
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
set markers [route_markers $build_dir/reports/6_2_route_markers.rpt]
puts "a1: $markers router markers with every net in place"
set out [open $build_dir/reports/6_2_route.txt w]
puts $out "held_nets $held"
puts $out "routed_nets [dict size $changed]"
puts $out "router_markers $markers"
close $out

write_def $build_dir/6_2_route.def
