# ============================================================================
# clock.tcl  Slice core clock tree
# ============================================================================

# One tree on core_clk from the south pin, clock gates balanced in, and its
# skew held to what the port registers may have against the mean.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 30 -sink_clustering_size 24 -sink_clustering_max_diameter 40
