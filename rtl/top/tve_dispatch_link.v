// ============================================================================
// tve_dispatch_link.v  Dispatch beats and credit pulses along the band
// ============================================================================

module tve_dispatch_link #(
    parameter DEPTH = 2
) (
    input  wire        clk,
    input  wire        reset,

    // distributor and replay queue side
    input  wire        beat_valid,
    input  wire [45:0] beat_data,
    output wire        credit_return,
    input  wire        replay_credit,

    // slice side
    output wire        dispatch_valid,
    output wire [45:0] dispatch_beat,
    input  wire        dispatch_credit,
    output wire        return_credit
);

    reg        forward_valid [0:DEPTH-1];
    reg [45:0] forward_beat  [0:DEPTH-1];
    reg        credit_back   [0:DEPTH-1];
    reg        replay_ahead  [0:DEPTH-1];

    integer stage;

    always @(posedge clk) begin
        if (reset) begin
            for (stage = 0; stage < DEPTH; stage = stage + 1) begin
                forward_valid[stage] <= 1'b0;
                credit_back[stage]   <= 1'b0;
                replay_ahead[stage]  <= 1'b0;
            end
        end else begin
            forward_valid[0] <= beat_valid;
            credit_back[0]   <= dispatch_credit;
            replay_ahead[0]  <= replay_credit;
            for (stage = 1; stage < DEPTH; stage = stage + 1) begin
                forward_valid[stage] <= forward_valid[stage-1];
                credit_back[stage]   <= credit_back[stage-1];
                replay_ahead[stage]  <= replay_ahead[stage-1];
            end
        end
    end

    always @(posedge clk) begin
        forward_beat[0] <= beat_data;
        for (stage = 1; stage < DEPTH; stage = stage + 1) begin
            forward_beat[stage] <= forward_beat[stage-1];
        end
    end

    assign dispatch_valid = forward_valid[DEPTH-1];
    assign dispatch_beat  = forward_beat[DEPTH-1];
    assign credit_return  = credit_back[DEPTH-1];
    assign return_credit  = replay_ahead[DEPTH-1];

endmodule
