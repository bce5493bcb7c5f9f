# ============================================================================
# superseded/tve_top_eco.tcl  Former top A0 timing ECO, kept for its layouts
# ============================================================================
# Not read by the build or CI. This is flow/tve_top/eco.tcl as it stood from
# commit 2ccde22 to commit c05b02c, unchanged below this header; it made the
# A0 top of runs R19 to R22 and runs as that file in a checkout of c05b02c.
# The present script adds the SLVT verdict clock gate and the SLVT twins of
# slow tree buffers before the same repair.

# The timer here read the routed top 10 ps better than sign-off did, so the
# ECO aims 10 ps past zero (ps).
eco_repair_timing 10
