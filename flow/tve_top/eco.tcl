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

# The timer here read the routed top 10 ps better than sign-off did, so the
# ECO aims 10 ps past zero (ps).
eco_repair_timing 10
