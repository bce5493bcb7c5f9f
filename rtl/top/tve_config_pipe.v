// ============================================================================
// tve_config_pipe.v  Key, epoch and close pipeline between control and slices
// ============================================================================

module tve_config_pipe (
    input  wire        clk,
    input  wire        reset,

    // from control
    input  wire        key_valid,
    output wire        key_ready,
    input  wire        key_commit,
    input  wire [6:0]  key_domain,
    input  wire [4:0]  key_round,
    input  wire [31:0] key_data,
    input  wire        epoch_valid,
    input  wire [6:0]  epoch_domain,
    input  wire [11:0] epoch_value,
    input  wire [2:0]  epoch_ceiling,
    output reg  [3:0]  slice_close,

    // to the slices, one copy of each register per slice so that each copy
    // can sit beside its slice
    output wire [3:0]   slice_key_valid,
    input  wire [3:0]   slice_key_ready,
    output reg  [3:0]   slice_key_commit,
    output reg  [27:0]  slice_key_domain,
    output reg  [19:0]  slice_key_round,
    output reg  [127:0] slice_key_data,
    output reg  [3:0]   slice_epoch_valid,
    output reg  [27:0]  slice_epoch_domain,
    output reg  [47:0]  slice_epoch_value,
    output reg  [11:0]  slice_epoch_ceiling,
    input  wire [3:0]   slice_close_in,

    // second epoch stage for the ingress stages' revocation match
    output reg         match_epoch_valid,
    output reg  [6:0]  match_epoch_domain,

    // copy of the second epoch stage for the release stages
    output reg         east_epoch_valid,
    output reg  [6:0]  east_epoch_domain
);

    // ------------------------------------------------------------------------
    // Key write buffer
    // ------------------------------------------------------------------------

    // One entry, broadcast. A slice's offer is a flag of its own, set when
    // the entry is loaded and cleared at that slice's take, so a slice never
    // sees a duplicate. The entry is freed from the registered flags, one
    // cycle after the last take, so no slice's ready has to reach the shared
    // entry across the band within one cycle.
    reg        key_full;
    reg  [3:0] key_offer;
    wire       key_done;
    wire       key_load;

    assign slice_key_valid = key_offer;
    assign key_done        = key_full & (key_offer == 4'h0);
    assign key_ready       = ~key_full & ~reset;
    assign key_load        = key_valid & key_ready;

    always @(posedge clk) begin
        if (reset) begin
            key_full <= 1'b0;
        end else if (key_load) begin
            key_full <= 1'b1;
        end else if (key_done) begin
            key_full <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            key_offer <= 4'h0;
        end else if (key_load) begin
            key_offer <= 4'hf;
        end else begin
            key_offer <= key_offer & ~slice_key_ready;
        end
    end

    always @(posedge clk) begin
        if (key_load) begin
            slice_key_commit <= {4{key_commit}};
            slice_key_domain <= {4{key_domain}};
            slice_key_round  <= {4{key_round}};
            slice_key_data   <= {4{key_data}};
        end
    end

    // ------------------------------------------------------------------------
    // Epoch write, two stages
    // ------------------------------------------------------------------------

    // The second stage feeds the slices and the revocation match in the same
    // cycle. A slice that registers the write and checks a verdict against
    // the old epoch meanwhile checks a held request, which the match kills.
    // The release stages compare the bumped domain against five requests
    // late in their cycle, so they take their own copy of that stage.
    reg        epoch_valid_q;
    reg [6:0]  epoch_domain_q;
    reg [11:0] epoch_value_q;
    reg [2:0]  epoch_ceiling_q;

    always @(posedge clk) begin
        if (reset) begin
            epoch_valid_q     <= 1'b0;
            slice_epoch_valid <= 4'h0;
            match_epoch_valid <= 1'b0;
            east_epoch_valid  <= 1'b0;
        end else begin
            epoch_valid_q     <= epoch_valid;
            slice_epoch_valid <= {4{epoch_valid_q}};
            match_epoch_valid <= epoch_valid_q;
            east_epoch_valid  <= epoch_valid_q;
        end
    end

    always @(posedge clk) begin
        epoch_domain_q      <= epoch_domain;
        epoch_value_q       <= epoch_value;
        epoch_ceiling_q     <= epoch_ceiling;
        slice_epoch_domain  <= {4{epoch_domain_q}};
        match_epoch_domain  <= epoch_domain_q;
        east_epoch_domain   <= epoch_domain_q;
        slice_epoch_value   <= {4{epoch_value_q}};
        slice_epoch_ceiling <= {4{epoch_ceiling_q}};
    end

    // ------------------------------------------------------------------------
    // Close reports
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            slice_close <= 4'h0;
        end else begin
            slice_close <= slice_close_in;
        end
    end

endmodule
