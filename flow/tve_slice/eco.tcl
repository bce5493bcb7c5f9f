# ============================================================================
# eco.tcl  Slice timing ECO on the routed design
# ============================================================================

# The timer here and sign-off read the routed slice up to 10 ps apart, so
# the ECO aims 10 ps past zero (ps).
eco_repair_timing 10
