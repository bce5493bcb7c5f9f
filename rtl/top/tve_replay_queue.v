// ============================================================================
// tve_replay_queue.v  Replay queue of 32 tokens with write arbiter and head prefetch
// ============================================================================

module tve_replay_queue (
    input  wire         clk,
    input  wire         reset,

    // staged tokens returned by the slices
    input  wire [3:0]   staged_valid,
    input  wire [735:0] staged_token,
    output wire [3:0]   staged_pop,

    // parked new requests
    input  wire         park_valid,
    input  wire [183:0] park_token,
    output wire         park_ready,

    // head toward the distributor
    output wire         replay_valid,
    output wire [183:0] replay_token,
    output wire [6:0]   replay_domain,
    input  wire         replay_pop,

    // replay credit back to the slice a token came from
    output reg  [3:0]   replay_credit
);

    // Eight entries stay reserved for the two replay credits of each slice,
    // so a returned token always finds room.
    localparam PARK_LIMIT = 24;

    // ------------------------------------------------------------------------
    // Write arbiter
    // ------------------------------------------------------------------------

    // Returned tokens win over parked requests. Links are served round robin.
    reg  [1:0]   pointer;
    reg  [2:0]   rotated;
    reg  [1:0]   offset;
    wire [1:0]   choice;
    wire         staged_any;
    wire         park_write;
    reg  [183:0] chosen_token;
    reg  [5:0]   parked_count;

    assign staged_any = (staged_valid != 4'h0);

    always @(*) begin
        case (pointer)
            2'd0:    rotated = staged_valid[2:0];
            2'd1:    rotated = staged_valid[3:1];
            2'd2:    rotated = {staged_valid[0], staged_valid[3:2]};
            default: rotated = {staged_valid[1:0], staged_valid[3]};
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

    assign choice     = pointer + offset;
    assign staged_pop = {4{staged_any}} & (4'h1 << choice);
    assign park_ready = ~staged_any & (parked_count < PARK_LIMIT[5:0]);
    assign park_write = park_valid & park_ready;

    always @(*) begin
        case (choice)
            2'd0:    chosen_token = staged_token[183:0];
            2'd1:    chosen_token = staged_token[367:184];
            2'd2:    chosen_token = staged_token[551:368];
            default: chosen_token = staged_token[735:552];
        endcase
    end

    always @(posedge clk) begin
        if (reset) begin
            pointer <= 2'd0;
        end else if (staged_any) begin
            pointer <= choice + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Write stage
    // ------------------------------------------------------------------------

    // origin: bit 2 set for a returned token, bits 1:0 its slice
    reg         write_valid;
    reg [183:0] write_token;
    reg [2:0]   write_origin;
    reg [4:0]   write_pointer;
    reg [2:0]   origin [0:31];

    always @(posedge clk) begin
        if (reset) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= staged_any | park_write;
        end
    end

    always @(posedge clk) begin
        if (staged_any) begin
            write_token  <= chosen_token;
            write_origin <= {1'b1, choice};
        end else begin
            write_token  <= park_token;
            write_origin <= 3'b000;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 5'd0;
        end else if (write_valid) begin
            write_pointer <= write_pointer + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (write_valid) begin
            origin[write_pointer] <= write_origin;
        end
    end

    // ------------------------------------------------------------------------
    // Memories, one beat each
    // ------------------------------------------------------------------------

    reg  [4:0]   read_pointer;
    wire         read_start;
    wire [183:0] read_token;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_beat
            tve_rf_32x46 u_memory (
                .clk           (clk),
                .read_enable   (read_start),
                .read_address  (read_pointer),
                .read_data     (read_token[183-46*g:138-46*g]),
                .write_enable  (write_valid),
                .write_address (write_pointer),
                .write_data    (write_token[183-46*g:138-46*g]),
                .write_mask    ({46{1'b1}})
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Head prefetch
    // ------------------------------------------------------------------------

    // An entry is read only after the edge that wrote it. Reads are started
    // from registered counts alone, to keep the distributor's decision off
    // the memories' address pins.
    reg          read_busy;
    reg  [2:0]   read_origin;
    reg  [183:0] head_token  [0:3];
    reg  [2:0]   head_origin [0:3];
    reg  [1:0]   head_write;
    reg  [1:0]   head_read;
    reg  [1:0]   head_read_copy;
    reg  [2:0]   head_count;
    reg  [5:0]   unread;
    wire [5:0]   unread_kept;
    wire [2:0]   head_origin_now;

    assign unread_kept = unread + {5'h00, write_valid};
    assign read_start  = (unread != 6'd0) & ((head_count + {2'b00, read_busy}) < 3'd4);

    always @(posedge clk) begin
        if (reset) begin
            read_pointer   <= 5'd0;
            unread         <= 6'd0;
            read_busy      <= 1'b0;
            head_write     <= 2'd0;
            head_read      <= 2'd0;
            head_read_copy <= 2'd0;
            head_count     <= 3'd0;
        end else begin
            read_pointer   <= read_pointer + {4'h0, read_start};
            unread         <= read_start ? unread_kept - 6'd1 : unread_kept;
            read_busy      <= read_start;
            head_write     <= head_write + {1'b0, read_busy};
            head_read      <= head_read + {1'b0, replay_pop};
            head_read_copy <= head_read_copy + {1'b0, replay_pop};
            head_count     <= head_count + {2'b00, read_busy} - {2'b00, replay_pop};
        end
    end

    always @(posedge clk) begin
        read_origin <= origin[read_pointer];
    end

    always @(posedge clk) begin
        if (read_busy) begin
            head_token[head_write]  <= read_token;
            head_origin[head_write] <= read_origin;
        end
    end

    assign replay_valid    = (head_count != 3'd0);
    assign replay_token    = head_token[head_read];
    assign replay_domain   = head_token[head_read_copy][175:169];
    assign head_origin_now = head_origin[head_read];

    // ------------------------------------------------------------------------
    // Occupancy and credits
    // ------------------------------------------------------------------------

    wire       pop_parked;
    wire       pop_returned;
    wire [5:0] parked_kept;

    assign pop_parked   = replay_pop & ~head_origin_now[2];
    assign pop_returned = replay_pop & head_origin_now[2];
    assign parked_kept  = parked_count - {5'h00, pop_parked};

    always @(posedge clk) begin
        if (reset) begin
            parked_count  <= 6'd0;
            replay_credit <= 4'h0;
        end else begin
            parked_count  <= park_write ? parked_kept + 6'd1 : parked_kept;
            replay_credit <= {4{pop_returned}} & (4'h1 << head_origin_now[1:0]);
        end
    end

    // Occupancy from the write stage to the head pop never exceeds 32:
    // at most 24 parked and 8 returned.
    reg [5:0] occupancy;

    always @(posedge clk) begin
        if (reset) begin
            occupancy <= 6'd0;
        end else begin
            occupancy <= occupancy + {5'h00, staged_any | park_write} - {5'h00, replay_pop};
            assert (occupancy <= 6'd32);
        end
    end

endmodule
