# ============================================================================
# clock.tcl  Top core and ring clock trees
# ============================================================================

# core_clk reaches the top's registers, memories and the four slices, whose
# views carry their own insertion delay; ring_clk reaches the ring stop and
# the ring side of the crossings. Skew is held to what the port registers
# may have against the mean.
# The tree aims at 52 ps of slew, under the constraints' 60, so that the
# memory buffers hung on it afterwards leave room at SS.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 30 -max_slew 52 -sink_clustering_size 24 -sink_clustering_max_diameter 40

# The ring clock's port net runs 95 um down the keep-out from its pin to the
# root buffer, driven only by the constraints' BUFx2. A rule of wide spacing
# on the layers it takes keeps every other signal off its sides, where
# coupling made up half of its capacitance.
create_ndr -name ring_clk_port -spacing {M4:M7 *3}
assign_ndr -ndr ring_clk_port -net ring_clk
