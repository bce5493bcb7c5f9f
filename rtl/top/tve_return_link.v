// ============================================================================
// tve_return_link.v  Return beats, verdict transit and replay staging
// ============================================================================

module tve_return_link (
    input  wire         clk,
    input  wire         reset,

    // slice side
    input  wire         return_valid,
    input  wire         return_kind,
    input  wire [45:0]  return_beat,

    // verdict toward the status array, row all zero when none
    output reg  [127:0] verdict_row,
    output reg  [127:0] verdict_column,
    output reg  [7:0]   verdict_code,

    // staged replay token toward the replay queue
    output wire         staged_valid,
    output wire [183:0] staged_token_held,
    input  wire         staged_pop
);

    // ------------------------------------------------------------------------
    // Band stages
    // ------------------------------------------------------------------------

    reg        near_valid;
    reg        near_kind;
    reg [45:0] near_beat;
    reg        band_valid;
    reg        band_kind;
    reg [45:0] band_beat;

    always @(posedge clk) begin
        if (reset) begin
            near_valid <= 1'b0;
            band_valid <= 1'b0;
        end else begin
            near_valid <= return_valid;
            band_valid <= near_valid;
        end
    end

    always @(posedge clk) begin
        near_kind <= return_kind;
        near_beat <= return_beat;
        band_kind <= near_kind;
        band_beat <= near_beat;
    end

    // ------------------------------------------------------------------------
    // Verdict transit east
    // ------------------------------------------------------------------------

    // The index leaves predecoded as row and column, to keep the decode off
    // the status array's 256 write enables. The row is all zero when no
    // verdict is carried, so an entry's enable is a row and column AND.
    // Row and column are sent eight times, each copy serving an eighth of
    // the entries, to keep their fan-out small.
    reg       east_valid;
    reg [7:0] east_index;
    reg [7:0] east_code;

    always @(posedge clk) begin
        if (reset) begin
            east_valid <= 1'b0;
        end else begin
            east_valid <= band_valid & ~band_kind;
        end
    end

    always @(posedge clk) begin
        east_index     <= band_beat[45:38];
        east_code      <= band_beat[37:30];
        verdict_row    <= {8{{16{east_valid}} & (16'h0001 << east_index[7:4])}};
        verdict_column <= {8{16'h0001 << east_index[3:0]}};
        verdict_code   <= east_code;
    end

    // ------------------------------------------------------------------------
    // Replay staging, two tokens
    // ------------------------------------------------------------------------

    // The slice holds two replay credits, so two slots never overflow
    // whatever the replay queue's write port is doing.
    reg  [45:0] slot_beat [0:7];
    reg  [1:0]  slot_full;
    reg         slot_write;
    reg         slot_read;
    reg         slot_read_held;
    reg  [1:0]  beat_count;
    wire        replay_beat;
    wire [2:0]  beat_slot;

    assign replay_beat = band_valid & band_kind;
    assign beat_slot   = {slot_write, beat_count};

    always @(posedge clk) begin
        if (replay_beat) begin
            slot_beat[beat_slot] <= band_beat;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            slot_full  <= 2'b00;
            slot_write <= 1'b0;
            slot_read  <= 1'b0;
            beat_count <= 2'd0;
        end else begin
            if (replay_beat) begin
                beat_count <= beat_count + 2'd1;
            end
            if (replay_beat & (beat_count == 2'd3)) begin
                slot_write <= ~slot_write;
            end
            if (staged_pop) begin
                slot_read <= ~slot_read;
            end
            slot_full <= (slot_full | ({1'b0, replay_beat & (beat_count == 2'd3)} << slot_write)) & ~({1'b0, staged_pop} << slot_read);
        end
    end

    // The replay queue registers its grant and takes the token in the next
    // cycle, so the token is read through the slot of the previous cycle.
    // A popped slot is written again at the earliest two edges after the
    // pop, because it was full when popped.
    always @(posedge clk) begin
        slot_read_held <= slot_read;
    end

    assign staged_valid      = slot_full[slot_read];
    assign staged_token_held = {slot_beat[{slot_read_held, 2'd0}], slot_beat[{slot_read_held, 2'd1}], slot_beat[{slot_read_held, 2'd2}], slot_beat[{slot_read_held, 2'd3}]};

    // staging must have a free slot for every token that starts
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(replay_beat && (beat_count == 2'd0) && slot_full[slot_write]));
        end
    end

endmodule
