// ============================================================================
// tve_distributor.v  Slice selection, dispatch credits and link beat serialisers
// ============================================================================

module tve_distributor (
    input  wire         clk,
    input  wire         reset,

    // new requests
    input  wire         queue_valid,
    input  wire [183:0] queue_token_held,
    input  wire         queue_blocked,
    output wire         queue_pop,

    // replay queue head
    input  wire         replay_valid,
    input  wire [183:0] replay_token_held,
    input  wire         replay_blocked,
    output wire         replay_pop,

    // parking into the replay queue
    output wire         park_valid,
    input  wire         park_ready,

    // links, one bit or beat per slice
    input  wire [3:0]   credit_return,
    output wire [3:0]   beat_valid,
    output wire [183:0] beat_data
);

    localparam INJECT_DEPTH = 6;

    // ------------------------------------------------------------------------
    // Sources
    // ------------------------------------------------------------------------

    wire queue_parks;
    wire replay_ready;
    wire queue_ready;
    wire token_ready;

    assign queue_parks    = queue_blocked;
    assign replay_ready   = replay_valid & ~replay_blocked;
    assign queue_ready    = queue_valid & ~queue_parks;
    assign token_ready    = replay_ready | queue_ready;

    // ------------------------------------------------------------------------
    // Slice choice
    // ------------------------------------------------------------------------

    reg  [2:0]   credit [0:3];
    reg  [1:0]   remaining [0:3];
    reg  [3:0]   active;
    reg  [183:0] shift [0:3];
    reg  [1:0]   pointer;
    wire [3:0]   link_free;
    wire [3:0]   candidate;
    reg  [2:0]   rotated;
    reg  [1:0]   offset;
    wire [1:0]   choice;
    wire         dispatch;
    wire [3:0]   load;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_free
            assign link_free[g] = ~active[g] | (remaining[g] == 2'd0);
            assign candidate[g] = link_free[g] & (credit[g] != 3'd0);
        end
    endgenerate

    // round robin from the slice after the last one served
    always @(*) begin
        case (pointer)
            2'd0:    rotated = candidate[2:0];
            2'd1:    rotated = candidate[3:1];
            2'd2:    rotated = {candidate[0], candidate[3:2]};
            default: rotated = {candidate[1:0], candidate[3]};
        endcase
    end

    always @(*) begin
        if (rotated[0]) begin
            offset = 2'd0;
        end else if (rotated[1]) begin
            offset = 2'd1;
        end else if (rotated[2]) begin
            offset = 2'd2;
        end else begin
            offset = 2'd3;
        end
    end

    assign choice         = pointer + offset;
    assign dispatch       = token_ready & (candidate != 4'h0);
    assign load           = {4{dispatch}} & (4'h1 << choice);

    assign replay_pop = dispatch & replay_ready;
    assign park_valid = queue_valid & queue_parks;
    assign queue_pop  = (dispatch & ~replay_ready & queue_ready) | (park_valid & park_ready);

    always @(posedge clk) begin
        if (reset) begin
            pointer <= 2'd0;
        end else if (dispatch) begin
            pointer <= choice + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Dispatch register
    // ------------------------------------------------------------------------

    // The decision is registered before it reaches the serialisers, so the
    // choice drives a few flops instead of the 736 shift-register selects.
    // The token is taken in the next cycle from the source's held read
    // pointer. The serialisers run one cycle behind the decision-side link
    // state (active, remaining), which is what the next choice reads.
    reg  [3:0]   loaded;
    reg          loaded_replay;
    wire [183:0] loaded_token;

    always @(posedge clk) begin
        if (reset) begin
            loaded <= 4'h0;
        end else begin
            loaded <= load;
        end
    end

    always @(posedge clk) begin
        loaded_replay <= replay_ready;
    end

    assign loaded_token = loaded_replay ? replay_token_held : queue_token_held;

    // ------------------------------------------------------------------------
    // Credits and beat serialisers
    // ------------------------------------------------------------------------

    // A link is chosen again in the cycle in which its decision-side state
    // counts the previous token's beat 3, so the four beats of every token
    // leave on consecutive cycles. The credit is taken with the dispatch
    // register; the link stays busy for three more cycles, so no choice
    // sees the count before it is taken.
    reg [3:0] sending;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_link
            always @(posedge clk) begin
                if (reset) begin
                    credit[g] <= INJECT_DEPTH[2:0];
                end else begin
                    credit[g] <= credit[g] - {2'b00, loaded[g]} + {2'b00, credit_return[g]};
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    active[g]    <= 1'b0;
                    remaining[g] <= 2'd0;
                end else if (load[g]) begin
                    active[g]    <= 1'b1;
                    remaining[g] <= 2'd3;
                end else if (remaining[g] != 2'd0) begin
                    remaining[g] <= remaining[g] - 2'd1;
                end else begin
                    active[g]    <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    sending[g] <= 1'b0;
                end else begin
                    sending[g] <= active[g];
                end
            end

            always @(posedge clk) begin
                if (loaded[g]) begin
                    shift[g] <= loaded_token;
                end else begin
                    shift[g] <= {shift[g][137:0], 46'h0};
                end
            end

            assign beat_valid[g]             = sending[g];
            assign beat_data[46*g+45:46*g]   = shift[g][183:138];
        end
    endgenerate

endmodule
