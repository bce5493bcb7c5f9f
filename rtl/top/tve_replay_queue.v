// ============================================================================
// tve_replay_queue.v  Replay queue of 32 tokens with write arbiter and head prefetch
// ============================================================================

module tve_replay_queue (
    input  wire         clk,
    input  wire         reset,

    // staged tokens returned by the slices
    input  wire [3:0]   staged_valid,
    input  wire [735:0] staged_token_held,
    output wire [3:0]   staged_pop,

    // parked new requests
    input  wire         park_valid,
    input  wire [183:0] park_token_held,
    output wire         park_ready,

    // head toward the distributor
    output wire         replay_valid,
    output wire [183:0] replay_token_held,
    output wire         replay_blocked,
    input  wire         replay_pop,

    // rekey window
    input  wire         window_open,
    input  wire [6:0]   window_domain,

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
    reg  [5:0]   parked_count;
    reg          parked_taken;
    wire         park_room;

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
    assign park_ready = ~staged_any & park_room;
    assign park_write = park_valid & park_ready;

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

    // The grant is registered, and the token is taken in the next cycle from
    // the held staging slot or queue entry, so the arbiter drives a few
    // flops and not 184 selects. The grant is one-hot (links 0 to 3, then
    // the parked request), so the token is an AND-OR, which is registered
    // once more ahead of the memories' write pins.
    // origin: bit 2 set for a returned token, bits 1:0 its slice
    reg          grant_valid;
    reg  [4:0]   grant;
    reg  [2:0]   grant_origin;
    reg  [183:0] granted_token;
    reg          write_valid;
    reg          unread_write;
    reg          origin_write;
    reg          origin_advance;
    reg  [183:0] write_token;
    reg  [2:0]   write_origin;
    reg  [4:0]   write_pointer;
    reg  [31:0]  origin_select;
    reg  [2:0]   origin [0:31];

    always @(posedge clk) begin
        if (reset) begin
            grant_valid    <= 1'b0;
            write_valid    <= 1'b0;
            unread_write   <= 1'b0;
            origin_write   <= 1'b0;
            origin_advance <= 1'b0;
        end else begin
            grant_valid    <= staged_any | park_write;
            write_valid    <= grant_valid;
            unread_write   <= grant_valid;
            origin_write   <= grant_valid;
            origin_advance <= grant_valid;
        end
    end

    always @(posedge clk) begin
        grant        <= {~staged_any, staged_pop};
        grant_origin <= {staged_any, choice & {2{staged_any}}};
    end

    always @(*) begin
        granted_token = ({184{grant[0]}} & staged_token_held[183:0])
                      | ({184{grant[1]}} & staged_token_held[367:184])
                      | ({184{grant[2]}} & staged_token_held[551:368])
                      | ({184{grant[3]}} & staged_token_held[735:552])
                      | ({184{grant[4]}} & park_token_held);
    end

    always @(posedge clk) begin
        write_token  <= granted_token;
        write_origin <= grant_origin;
    end

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 5'd0;
        end else if (write_valid) begin
            write_pointer <= write_pointer + 5'd1;
        end
    end

    // write_valid drives the memories' write enables, so the unread count
    // and the origin table take their own copies. The origin table is
    // written through a one-hot copy of the write pointer, so each entry's
    // enable is one gate.
    always @(posedge clk) begin
        if (reset) begin
            origin_select <= 32'h0000_0001;
        end else if (origin_advance) begin
            origin_select <= {origin_select[30:0], origin_select[31]};
        end
    end

    genvar o;
    generate
        for (o = 0; o < 32; o = o + 1) begin : g_origin
            always @(posedge clk) begin
                if (origin_write & origin_select[o]) begin
                    origin[o] <= write_origin;
                end
            end
        end
    endgenerate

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
    // the memories' address pins. reserved counts the head registers that
    // are full or being read (head_count + read_busy), and room holds
    // reserved < 4 ready for the next cycle.
    reg          read_busy;
    reg  [2:0]   read_origin;
    reg  [4:0]   origin_pointer;
    reg  [183:0] head_token  [0:3];
    reg  [2:0]   head_origin [0:3];
    reg  [1:0]   head_write;
    reg  [1:0]   head_read;
    reg  [1:0]   head_read_copy;
    reg  [1:0]   head_read_held;
    reg  [2:0]   head_count;
    reg          head_any;
    wire [2:0]   head_filled;
    wire [2:0]   head_emptied;
    reg  [2:0]   reserved;
    reg          room;
    reg  [5:0]   unread;
    reg          unread_any;
    wire [5:0]   unread_kept;
    wire [5:0]   unread_started;
    wire [2:0]   reserved_started;
    wire [2:0]   reserved_popped;
    wire [2:0]   head_origin_now;

    assign read_start       = unread_any & room;
    assign unread_kept      = unread + {5'h00, unread_write};
    assign unread_started   = unread_kept - 6'd1;
    assign reserved_started = reserved + {2'b00, read_start};
    assign reserved_popped  = reserved_started - 3'd1;
    assign head_filled      = head_count + {2'b00, read_busy};
    assign head_emptied     = head_filled - 3'd1;

    always @(posedge clk) begin
        if (reset) begin
            read_pointer   <= 5'd0;
            origin_pointer <= 5'd0;
            unread         <= 6'd0;
            unread_any     <= 1'b0;
            read_busy      <= 1'b0;
            head_write     <= 2'd0;
            head_read      <= 2'd0;
            head_read_copy <= 2'd0;
            head_count     <= 3'd0;
            head_any       <= 1'b0;
            reserved       <= 3'd0;
            room           <= 1'b1;
        end else begin
            read_pointer   <= read_pointer + {4'h0, read_start};
            origin_pointer <= origin_pointer + {4'h0, read_start};
            unread         <= read_start ? unread_started : unread_kept;
            unread_any     <= unread_write | (unread[5:1] != 5'd0) | (unread[0] & ~read_start);
            read_busy      <= read_start;
            head_write     <= head_write + {1'b0, read_busy};
            head_read      <= head_read + {1'b0, replay_pop};
            head_read_copy <= head_read_copy + {1'b0, replay_pop};
            head_count     <= replay_pop ? head_emptied : head_filled;
            head_any       <= replay_pop ? (head_emptied != 3'd0) : (head_filled != 3'd0);
            reserved       <= replay_pop ? reserved_popped : reserved_started;
            room           <= replay_pop ? ~reserved_popped[2] : ~reserved_started[2];
        end
    end

    // The origin table has its own copy of the read pointer, away from the
    // memories' address fan-out.
    always @(posedge clk) begin
        read_origin <= origin[origin_pointer];
    end

    always @(posedge clk) begin
        if (read_busy) begin
            head_token[head_write]  <= read_token;
            head_origin[head_write] <= read_origin;
        end
    end

    assign replay_valid    = head_any;
    assign head_origin_now = head_origin[head_read];

    // The distributor registers its decision and takes the token in the next
    // cycle, through the read pointer of the previous cycle. A popped head
    // register is written again at the earliest three edges after the pop.
    always @(posedge clk) begin
        head_read_held <= head_read;
    end

    assign replay_token_held = head_token[head_read_held];

    // Every head register is compared with the window's domain, and a copy
    // of the read pointer picks the result, so the distributor's decision
    // starts from a one-bit select.
    wire [3:0] head_blocked;

    genvar h;
    generate
        for (h = 0; h < 4; h = h + 1) begin : g_head
            assign head_blocked[h] = window_open & (head_token[h][175:169] == window_domain);
        end
    endgenerate

    assign replay_blocked = head_blocked[head_read_copy];

    // ------------------------------------------------------------------------
    // Occupancy and credits
    // ------------------------------------------------------------------------

    // replay_pop comes from the distributor's decision, late in the cycle,
    // so the parked count takes it one cycle later through parked_taken;
    // parked_now is the count as of this cycle.
    wire       pop_parked;
    wire       pop_returned;
    wire [5:0] parked_now;

    assign pop_parked   = replay_pop & ~head_origin_now[2];
    assign pop_returned = replay_pop & head_origin_now[2];
    assign parked_now   = parked_count - {5'h00, parked_taken};
    assign park_room    = (parked_now < PARK_LIMIT[5:0]);

    always @(posedge clk) begin
        if (reset) begin
            parked_count  <= 6'd0;
            parked_taken  <= 1'b0;
            replay_credit <= 4'h0;
        end else begin
            parked_count  <= parked_now + {5'h00, park_write};
            parked_taken  <= pop_parked;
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
        end
    end

    // The check starts at the first edge with reset asserted, so that a run
    // from a random or unknown start is not judged before reset has acted.
    // The initial value serves simulation only; synthesis drops the checker.
    reg check_enable = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            check_enable <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (check_enable && (reset == 1'b0)) begin
            assert (occupancy <= 6'd32);
        end
    end

endmodule
