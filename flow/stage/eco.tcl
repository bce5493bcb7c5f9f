# ============================================================================
# eco.tcl  Timing ECO stage on the routed design
# ============================================================================

set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set root [file dirname $flow_dir]
foreach script [lsort [glob $flow_dir/common/*.tcl]] {
    source $script
}
source $flow_dir/$block_name/setup.tcl

read_kit_corners {SS FF} $block_libs
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $root/constraints/$block_name.sdc
set_propagated_clock [all_clocks]
set_kit_wires
set_kit_dont_use
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_stage 5_3_eco_before

# ----------------------------------------------------------------------------
# Repair on the routed design
# ----------------------------------------------------------------------------
# Masters of all instances by name, to find what a repair changed
proc instance_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Setup and hold repair on extracted routes, where setup slack is under the
# margin given (ps) or hold slack under the floor given (ps, default 0); hold
# is then repaired to the level's margin or the floor, the larger. Cells that the repair left as they were
# stay locked through legalisation, so only new and resized cells move, and
# only the nets on those cells lose their wires and are routed again.
proc eco_repair_timing {setup_margin {hold_floor 0}} {
    global hold_margin build_dir
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    if {$setup >= $setup_margin && $hold >= $hold_floor} {
        puts "eco: setup and hold met with margin, the routed design stays as it is"
        return
    }
    set before [instance_masters]

    global_route -start_incremental
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin [expr {max($hold_margin, $hold_floor)}]

    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $changed] cells new or resized, [dict size $nets] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/5_3_eco_route_drc.rpt -verbose 1
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules -for_timing
}

# The block's own script repairs what is left and routes the changed nets;
# a design that meets timing passes through unchanged.
source $flow_dir/$block_name/eco.tcl

set markers [route_markers $build_dir/reports/5_3_eco_markers.rpt]
puts "eco: $markers markers"
save_stage 5_3_eco
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_stage 5_3_eco
set out [open $build_dir/reports/5_3_eco.txt a]
puts $out "router_markers $markers"
close $out
