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

    // to the slices
    output wire [3:0]  slice_key_valid,
    input  wire [3:0]  slice_key_ready,
    output reg         slice_key_commit,
    output reg  [6:0]  slice_key_domain,
    output reg  [4:0]  slice_key_round,
    output reg  [31:0] slice_key_data,
    output reg         slice_epoch_valid,
    output reg  [6:0]  slice_epoch_domain,
    output reg  [11:0] slice_epoch_value,
    output reg  [2:0]  slice_epoch_ceiling,
    input  wire [3:0]  slice_close_in,

    // copy of the second epoch stage for the release stages
    output reg         east_epoch_valid,
    output reg  [6:0]  east_epoch_domain
);

    // ------------------------------------------------------------------------
    // Key write buffer
    // ------------------------------------------------------------------------

    // One entry, broadcast. Each slice takes it once, and the entry is freed
    // when the last slice has taken it, so slices never see a duplicate.
    reg        key_full;
    reg  [3:0] key_taken;
    wire [3:0] key_take_now;
    wire [3:0] key_taken_next;
    wire       key_done;
    wire       key_load;

    assign slice_key_valid = {4{key_full}} & ~key_taken;
    assign key_take_now    = slice_key_valid & slice_key_ready;
    assign key_taken_next  = key_taken | key_take_now;
    assign key_done        = key_full & (key_taken_next == 4'hf);
    assign key_ready       = ~key_full & ~reset;
    assign key_load        = key_valid & key_ready;

    always @(posedge clk) begin
        if (reset) begin
            key_full  <= 1'b0;
            key_taken <= 4'h0;
        end else if (key_load) begin
            key_full  <= 1'b1;
            key_taken <= 4'h0;
        end else if (key_done) begin
            key_full  <= 1'b0;
            key_taken <= 4'h0;
        end else begin
            key_taken <= key_taken_next;
        end
    end

    always @(posedge clk) begin
        if (key_load) begin
            slice_key_commit <= key_commit;
            slice_key_domain <= key_domain;
            slice_key_round  <= key_round;
            slice_key_data   <= key_data;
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
            slice_epoch_valid <= 1'b0;
            east_epoch_valid  <= 1'b0;
        end else begin
            epoch_valid_q     <= epoch_valid;
            slice_epoch_valid <= epoch_valid_q;
            east_epoch_valid  <= epoch_valid_q;
        end
    end

    always @(posedge clk) begin
        epoch_domain_q      <= epoch_domain;
        epoch_value_q       <= epoch_value;
        epoch_ceiling_q     <= epoch_ceiling;
        slice_epoch_domain  <= epoch_domain_q;
        east_epoch_domain   <= epoch_domain_q;
        slice_epoch_value   <= epoch_value_q;
        slice_epoch_ceiling <= epoch_ceiling_q;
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
