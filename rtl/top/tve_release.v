// ============================================================================
// tve_release.v  In-order verdict release and verdict output register
// ============================================================================

module tve_release (
    input  wire         clk,
    input  wire         reset,
    input  wire         reset_next,
    input  wire         scan_en,

    // status array head, one-hot row and column
    output reg  [15:0]  head_row,
    output reg  [15:0]  head_column,
    output reg  [15:0]  release_row,
    output reg  [15:0]  release_column,
    input  wire         head_valid,
    input  wire         head_done,
    input  wire         head_killed,
    input  wire [7:0]   head_code,
    input  wire [6:0]   head_domain,

    // hold buffer read
    output wire         read_valid,
    output wire [7:0]   read_index,
    input  wire [191:0] read_data,

    // bumped domain in its three match cycles
    input  wire         bump_valid,
    input  wire [6:0]   bump_domain,
    input  wire         bump_late_valid,
    input  wire [6:0]   bump_late_domain,
    input  wire         bump_last_valid,
    input  wire [6:0]   bump_last_domain,

    // verdict port
    output wire         verdict_valid,
    input  wire         verdict_ready,
    output wire [199:0] verdict_data,
    output reg          verdict_accepted,

    // revocation bound check only: control's decoded epoch write and the
    // ingress allocation pointer
    input  wire         watch_epoch_valid,
    input  wire [6:0]   watch_epoch_domain,
    input  wire [8:0]   watch_tail
);

    localparam SLOTS = 4;

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------

    // Credits cover the read stage and the release buffer, so the head moves
    // without looking at verdict_ready. The head is kept one-hot as a row
    // and a column of 16, so the advance reaches 32 flops only. A load
    // returns its credit through load_taken, one cycle later, so
    // verdict_ready stays off the count; credit_now is the count as of this
    // cycle.
    reg  [7:0] head;
    reg  [2:0] credit;
    reg        load_taken;
    wire [2:0] credit_now;
    wire       advance;
    wire       load;

    assign credit_now = credit + {2'b00, load_taken};
    assign advance    = head_valid & head_done & (credit_now != 3'd0);
    assign read_valid = advance;
    assign read_index = head;

    always @(posedge clk) begin
        if (reset) begin
            head        <= 8'd0;
            head_row    <= 16'h0001;
            head_column <= 16'h0001;
            credit      <= SLOTS[2:0];
            load_taken  <= 1'b0;
        end else begin
            head        <= head + {7'h00, advance};
            credit      <= credit_now - {2'b00, advance};
            load_taken  <= load;
            if (advance) begin
                head_column <= {head_column[14:0], head_column[15]};
            end
            if (advance & head_column[15]) begin
                head_row <= {head_row[14:0], head_row[15]};
            end
        end
    end

    // The released entry's valid bit is cleared one cycle later, off the
    // advance's fan-out. Nothing reads that entry again before it is
    // allocated anew. The row is all zero when nothing was released.
    always @(posedge clk) begin
        if (reset) begin
            release_row <= 16'h0000;
        end else begin
            release_row <= {16{advance}} & head_row;
        end
    end

    always @(posedge clk) begin
        release_column <= head_column;
    end

    // ------------------------------------------------------------------------
    // Read stage
    // ------------------------------------------------------------------------

    reg       read_stage_valid;
    reg       read_stage_killed;
    reg [7:0] read_stage_code;
    reg [6:0] read_stage_domain;
    wire      read_stage_hit;

    always @(posedge clk) begin
        if (reset) begin
            read_stage_valid <= 1'b0;
        end else begin
            read_stage_valid <= advance;
        end
    end

    always @(posedge clk) begin
        read_stage_killed <= head_killed;
        read_stage_code   <= head_code;
        read_stage_domain <= head_domain;
    end

    assign read_stage_hit = (bump_valid & (read_stage_domain == bump_domain))
                          | (bump_late_valid & (read_stage_domain == bump_late_domain))
                          | (bump_last_valid & (read_stage_domain == bump_last_domain));

    // ------------------------------------------------------------------------
    // Release buffer
    // ------------------------------------------------------------------------

    // The read side follows a load one cycle later, like the credit;
    // slot_read_now and slot_count_now are its state as of this cycle.
    reg  [191:0]     slot_request [0:SLOTS-1];
    reg  [7:0]       slot_code    [0:SLOTS-1];
    reg  [SLOTS-1:0] slot_killed;
    reg  [1:0]       slot_write;
    reg  [1:0]       slot_read;
    reg  [2:0]       slot_count;
    wire [SLOTS-1:0] slot_hit;
    wire [1:0]       slot_read_now;
    wire [2:0]       slot_count_now;
    wire             slot_any;

    assign slot_read_now  = slot_read + {1'b0, load_taken};
    assign slot_count_now = slot_count - {2'b00, load_taken};
    assign slot_any       = (slot_count_now != 3'd0);

    genvar s;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
            wire [6:0] slot_domain;

            assign slot_domain = slot_request[s][159:153];
            assign slot_hit[s] = (bump_valid & (slot_domain == bump_domain))
                               | (bump_late_valid & (slot_domain == bump_late_domain))
                               | (bump_last_valid & (slot_domain == bump_last_domain));

            always @(posedge clk) begin
                if (read_stage_valid & (slot_write == s)) begin
                    slot_killed[s] <= read_stage_killed | read_stage_hit;
                end else begin
                    slot_killed[s] <= slot_killed[s] | slot_hit[s];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (read_stage_valid) begin
            slot_request[slot_write] <= read_data;
            slot_code[slot_write]    <= read_stage_code;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            slot_write <= 2'd0;
            slot_read  <= 2'd0;
            slot_count <= 3'd0;
        end else begin
            slot_write <= slot_write + {1'b0, read_stage_valid};
            slot_read  <= slot_read_now;
            slot_count <= slot_count_now + {2'b00, read_stage_valid};
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // The port gate has its own copy of the core reset flop, fed from the
    // same synchroniser output, so it asserts at the same edge as core_reset
    // and sits beside the port.
    reg port_reset;

    always @(posedge clk) begin
        port_reset <= reset_next;
    end

    // A killed entry leaves with exactly the revoked code. Once presented, a
    // verdict is held unchanged until it is accepted.
    reg          out_valid;
    reg  [199:0] out_data;
    wire         out_clk;
    wire         accepted;
    wire         slot_killed_now;
    wire [7:0]   slot_code_now;

    // verdict_ready arrives late. It reaches the 200 data flops only through
    // the load, which enables their clock gate, and the counters only
    // through load_taken.
    assign verdict_valid   = out_valid & ~port_reset;
    assign verdict_data    = out_data;
    assign accepted        = verdict_valid & verdict_ready;
    assign load            = slot_any & (~out_valid | verdict_ready);
    assign slot_killed_now = slot_killed[slot_read_now] | slot_hit[slot_read_now];
    assign slot_code_now   = slot_killed_now ? 8'h40 : slot_code[slot_read_now];

    always @(posedge clk) begin
        if (reset) begin
            out_valid        <= 1'b0;
            verdict_accepted <= 1'b0;
        end else begin
            out_valid        <= load | (out_valid & ~verdict_ready);
            verdict_accepted <= accepted;
        end
    end

    tve_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_data <= {slot_code_now, slot_request[slot_read_now]};
    end

    // ------------------------------------------------------------------------
    // Revocation bound check
    // ------------------------------------------------------------------------

    // Cycle 1 is the cycle in which control's epoch_valid is high, one decode
    // cycle after the write left the command FIFO. The tail sampled then
    // separates requests held at cycle 0 from later ones. From cycle 8 on, a
    // newly presented verdict of such a request must carry code 8'h40.
    localparam WATCH_DELAY = 7;

    reg       watch_valid  [0:WATCH_DELAY-1];
    reg [6:0] watch_domain [0:WATCH_DELAY-1];
    reg [8:0] watch_mark   [0:WATCH_DELAY-1];
    reg       armed        [0:127];
    reg [8:0] armed_tail   [0:127];
    reg [8:0] next_sequence;
    reg [8:0] out_sequence;
    reg       fresh;

    integer stage;
    integer domain;

    always @(posedge clk) begin
        if (reset) begin
            for (stage = 0; stage < WATCH_DELAY; stage = stage + 1) begin
                watch_valid[stage] <= 1'b0;
            end
        end else begin
            watch_valid[0] <= watch_epoch_valid;
            for (stage = 1; stage < WATCH_DELAY; stage = stage + 1) begin
                watch_valid[stage] <= watch_valid[stage-1];
            end
        end
    end

    always @(posedge clk) begin
        watch_domain[0] <= watch_epoch_domain;
        watch_mark[0]   <= watch_tail;
        for (stage = 1; stage < WATCH_DELAY; stage = stage + 1) begin
            watch_domain[stage] <= watch_domain[stage-1];
            watch_mark[stage]   <= watch_mark[stage-1];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            next_sequence <= 9'd0;
            out_sequence  <= 9'd0;
            fresh         <= 1'b0;
        end else begin
            fresh <= load;
            if (load) begin
                out_sequence  <= next_sequence;
                next_sequence <= next_sequence + 9'd1;
            end
        end
    end

    always @(posedge clk) begin
        for (domain = 0; domain < 128; domain = domain + 1) begin
            if (reset) begin
                armed[domain] <= 1'b0;
            end else if (watch_valid[WATCH_DELAY-1] && (watch_domain[WATCH_DELAY-1] == domain[6:0])) begin
                armed[domain] <= 1'b1;
            end else if (armed_tail[domain] == next_sequence) begin
                armed[domain] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (watch_valid[WATCH_DELAY-1]) begin
            armed_tail[watch_domain[WATCH_DELAY-1]] <= watch_mark[WATCH_DELAY-1];
        end
    end

    wire [6:0] out_domain;
    wire [8:0] armed_distance;
    wire [8:0] watch_distance;
    wire       held_armed;
    wire       held_now;

    assign out_domain     = out_data[159:153];
    assign armed_distance = armed_tail[out_domain] - out_sequence;
    assign watch_distance = watch_mark[WATCH_DELAY-1] - out_sequence;
    assign held_armed     = armed[out_domain] & (armed_distance != 9'd0) & (armed_distance <= 9'd256);
    assign held_now       = watch_valid[WATCH_DELAY-1] & (watch_domain[WATCH_DELAY-1] == out_domain) & (watch_distance != 9'd0) & (watch_distance <= 9'd256);

    // The check starts at the first edge with reset asserted, so that a run
    // from a random start state is not judged before reset has acted. The
    // initial value serves simulation only; synthesis drops the checker.
    reg check_enable = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            check_enable <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (check_enable && verdict_valid && fresh) begin
            assert (!(held_armed || held_now) || (out_data[199:192] == 8'h40));
        end
    end

endmodule
