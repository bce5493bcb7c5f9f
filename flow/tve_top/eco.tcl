# ============================================================================
# eco.tcl  Top timing ECO on the routed design
# ============================================================================

# The verdict register's clock gate takes its enable from verdict_ready, a
# late port, and sits high in the core tree, so it gets the SLVT gate, whose
# setup time at SS is about 37 ps against 65 ps for RVT. Repair does not
# choose clock gates, and the swap keeps the footprint and the wires.
set verdict_gate [[ord::get_db_block] findInst u_release.u_out_gate.u_gate]
$verdict_gate swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]

# The timer here read the routed top 10 ps better than sign-off did, so the
# ECO aims 10 ps past zero (ps).
eco_repair_timing 10
