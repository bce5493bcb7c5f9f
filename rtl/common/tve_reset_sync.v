// ============================================================================
// tve_reset_sync.v  Reset synchroniser, synchronous assert and release
// ============================================================================

module tve_reset_sync (
    input  wire clk,
    input  wire reset_n_pin,
    output wire reset,
    output wire reset_next
);

    wire reset_n_synced;
    reg  reset_out;

    // The raw pin feeds only this chain, so every flop behind it sees a
    // reset that asserts and releases on a clock edge.
    tve_sync2 #(.WIDTH(1)) u_sync (
        .clk      (clk),
        .data_in  (reset_n_pin),
        .data_out (reset_n_synced)
    );

    always @(posedge clk) begin
        reset_out <= ~reset_n_synced;
    end

    assign reset = reset_out;

    // the value reset takes at the next edge, for duplicate reset flops
    assign reset_next = ~reset_n_synced;

endmodule
