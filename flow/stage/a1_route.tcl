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
set held 0
set shapes 0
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
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "a1: $held nets held with $shapes shapes, [dict size $changed] nets to route"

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

set markers [route_markers $build_dir/reports/6_2_route_markers.rpt]
puts "a1: $markers router markers with every net in place"
set out [open $build_dir/reports/6_2_route.txt w]
puts $out "held_nets $held"
puts $out "routed_nets [dict size $changed]"
puts $out "router_markers $markers"
close $out

write_def $build_dir/6_2_route.def
