# ============================================================================
# eco.tcl  Top timing ECO on the routed design
# ============================================================================

# The verdict register's clock gate takes its enable from verdict_ready, a
# late port, and sits high in the core tree, so it gets the SLVT gate, whose
# setup time at SS is about 37 ps against 65 ps for RVT. Repair does not
# choose clock gates, and the swap keeps the footprint and the wires.
set verdict_gate [[ord::get_db_block] findInst u_release.u_out_gate.u_gate]
$verdict_gate swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]

# A tree net that the router takes far across the band can read several ps
# over the placement estimate that the clock stage sized for. Every tree
# buffer whose routed output net is over 57 ps at SS, 3 ps under the tree's
# limit, takes its SLVT twin on the same footprint and wires. A larger
# buffer would move, and its net, routed again, went further round (87 ps).
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![string match clkbuf_* $name] || ![string match *_ASAP7_75t_L $master_name]} continue
    set slew [output_net_slew $name]
    if {$slew > 57.0} {
        set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master_name]
        $inst swapMaster [[ord::get_db] findMaster $twin]
        puts [format "eco: %s %.1f ps at SS as %s, %.1f ps as %s" $name $slew $master_name [output_net_slew $name] $twin]
    }
}

# ----------------------------------------------------------------------------
# Repeaters on tree nets that sign-off's extraction reads over the limit
# ----------------------------------------------------------------------------
# The router's own extraction reads the long trunk nets' slews up to 10 ps
# under sign-off's, so the routed top is written out and extracted as
# sign-off extracts it (flow/stage/rcx.tcl, in OpenROAD), and that SPEF is
# timed here. The output net of a tree buffer whose load pins read over the
# aim at SS is cut by repeaters: its loads are gathered into clusters of
# 25 um, and each cluster gets a buffer of the driver's size halfway between
# the driver and the cluster's centroid. Every load of the net then sits one
# stage deeper, so the net's loads stay balanced against each other; the
# timing repair that follows takes up what the extra stage moves. The
# driver and all other cells stay where they are, and only the cut nets are
# routed again.
set tree_slew_aim   55.0
set tree_cluster_um 25.0

proc eco_rcx_parasitics {tag} {
    global build_dir root kit_dir kit_flavours kit_memories block_lefs
    set dir $build_dir/eco_rcx
    file mkdir $dir
    write_def $dir/$tag.def
    set lefs [list $kit_dir/lef/asap7_tech_1x_201209.lef]
    foreach vt $kit_flavours {
        lappend lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach memory $kit_memories {
        lappend lefs $kit_dir/lef/$memory.lef
    }
    lappend lefs {*}$block_lefs
    if {[catch {exec env LEFS=[join $lefs " "] DEF=$dir/$tag.def SPEF=$dir/$tag.spef PLATFORM_DIR=$kit_dir \
            openroad -no_splash -threads 1 -exit $root/flow/stage/rcx.tcl > $dir/$tag.log 2>@1} message]} {
        error "eco: extraction of $tag failed ($message), see $dir/$tag.log"
    }
    read_spef $dir/$tag.spef
}

# Centre of an instance (database units)
proc instance_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tree buffers over the aim, each with the worst slew of its output net (ps)
proc tree_slew_misses {aim} {
    set misses {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name]} continue
        set slew [output_net_slew $name]
        if {$slew > $aim} {
            lappend misses [list $name $slew]
        }
    }
    return $misses
}

# Repeaters on one buffer's output net; returns the new cells and the nets
# to route again.
proc repeat_tree_net {name round} {
    global tree_cluster_um
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set reach [expr {$tree_cluster_um * $unit}]
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    lassign [instance_centre $inst] x y

    # Clusters: each load joins the first cluster whose first load lies
    # within reach, or starts one.
    set clusters {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [instance_centre [$iterm getInst]] lx ly
        set placed 0
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            lassign [lindex [lindex $clusters $i] 0] _ sx sy
            if {abs($lx - $sx) + abs($ly - $sy) <= $reach} {
                lset clusters $i [concat [lindex $clusters $i] [list [list $iterm $lx $ly]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend clusters [list [list $iterm $lx $ly]]
        }
    }

    set master [$inst getMaster]
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]
    set cells {}
    set nets [list $net]
    set index 0
    foreach cluster $clusters {
        set cx [expr {[tcl::mathop::+ {*}[lmap load $cluster { lindex $load 1 }]] / double([llength $cluster])}]
        set cy [expr {[tcl::mathop::+ {*}[lmap load $cluster { lindex $load 2 }]] / double([llength $cluster])}]
        set repeater [odb::dbInst_create $block $master ${name}_rep${round}_$index]
        $repeater setOrient [$inst getOrient]
        $repeater setLocation [expr {round(($x + $cx) / 2 - $half_width)}] [expr {round(($y + $cy) / 2 - $half_height)}]
        $repeater setPlacementStatus PLACED
        set repeated [odb::dbNet_create $block [$net getName]_rep${round}_$index]
        $repeated setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} {
            $repeated setNonDefaultRule [$net getNonDefaultRule]
        }
        foreach load $cluster {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $repeated
        }
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $repeated
        puts [format "eco: %s repeater %d for %d loads, %.1f um from the driver" $name $index [llength $cluster] \
            [expr {(abs($cx - $x) + abs($cy - $y)) / $unit}]]
        lappend cells $repeater
        lappend nets $repeated
        incr index
    }
    return [list $cells $nets]
}

proc eco_repeat_tree_nets {aim round} {
    global build_dir
    set misses [tree_slew_misses $aim]
    foreach miss $misses {
        puts [format "eco: round %d, %s output net %.1f ps at SS, over %.1f" $round {*}$miss $aim]
    }
    if {![llength $misses]} {
        return 0
    }
    set block [ord::get_db_block]
    global_route -start_incremental
    set added {}
    set nets {}
    foreach miss $misses {
        lassign [repeat_tree_net [lindex $miss 0] $round] cells cut
        lappend added {*}$cells
        lappend nets {*}$cut
    }
    global_connect
    # Only the repeaters move in legalisation.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/5_3_eco_repeat_drc.rpt -verbose 1
    return [llength $added]
}

eco_rcx_parasitics repeat_0
for {set round 1} {$round <= 2} {incr round} {
    if {[eco_repeat_tree_nets $tree_slew_aim $round] == 0} break
    eco_rcx_parasitics repeat_$round
}
foreach miss [tree_slew_misses $tree_slew_aim] {
    puts [format "eco: %s output net still %.1f ps at SS" {*}$miss]
}

# The timer here read the routed top 10 ps better than sign-off did, so the
# ECO aims 10 ps past zero (ps). Hold is held to 15 ps on sign-off's
# extraction: the ingress registers' port paths read up to 14 ps worse in the
# flat timing across the hierarchy, whose mean clock arrival counts the
# slices' registers too, than at the top alone.
eco_repair_timing 10 15
