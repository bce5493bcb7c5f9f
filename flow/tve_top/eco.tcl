# ============================================================================
# eco.tcl  Top timing ECO on the routed design
# ============================================================================

# The timer here read the routed top 10 ps better than sign-off did, so the
# ECO aims 10 ps past zero (ps).
eco_repair_timing 10
