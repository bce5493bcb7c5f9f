// ============================================================================
// tve_return_sender.v  Verdict and replay-token return link
// ============================================================================

module tve_return_sender #(
    parameter [1:0] REPLAY_CREDITS = 2'd2
) (
    input  wire         clk,
    input  wire         reset,

    input  wire         verdict_valid,
    input  wire [7:0]   verdict_hold,
    input  wire [7:0]   verdict_code,

    input  wire         replay_start,
    input  wire [6:0]   replay_domain,
    input  wire [176:0] entry,
    output wire         replay_ready,

    input  wire         return_credit,
    output reg          return_valid,
    output reg          return_kind,
    output reg  [45:0]  return_beat
);

    // ------------------------------------------------------------------------
    // Replay credits and token register
    // ------------------------------------------------------------------------

    reg [1:0]   credits;
    reg         replay_busy;
    reg         replay_capture;
    reg         replay_loaded;
    reg         replay_sending;
    reg [1:0]   replay_index;
    reg [6:0]   capture_domain;
    reg [183:0] replay_token;

    wire        replay_done;

    assign replay_ready = (credits != 2'd0) & ~replay_busy;
    assign replay_done  = replay_sending & (replay_index == 2'd3);

    always @(posedge clk) begin
        if (reset) begin
            credits <= REPLAY_CREDITS;
        end else if (replay_start && !return_credit) begin
            credits <= credits - 2'd1;
        end else if (!replay_start && return_credit) begin
            credits <= credits + 2'd1;
        end
    end

    // The side-table entry of the replayed slot is read in the cycle after
    // the wrap, so it is captured one cycle after replay_start.
    always @(posedge clk) begin
        capture_domain <= replay_domain;
        if (replay_capture) begin
            replay_token <= {entry[176:169], capture_domain, entry[168:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Verdict queue
    // ------------------------------------------------------------------------

    // Verdicts go first, and a replay token starts only when no verdict is
    // waiting. Verdicts queue up only while a replay token is being sent,
    // so at most four are ever held.
    reg [15:0] verdict_queue [0:7];
    reg [2:0]  queue_head;
    reg [2:0]  queue_tail;
    reg [3:0]  queue_count;

    wire queue_empty;
    wire take_queue;
    wire take_direct;
    wire start_replay;
    wire push_verdict;

    assign queue_empty  = (queue_count == 4'd0);
    assign take_queue   = ~replay_sending & ~queue_empty;
    assign take_direct  = ~replay_sending & queue_empty & verdict_valid;
    assign start_replay = ~replay_sending & queue_empty & ~verdict_valid & replay_loaded;
    assign push_verdict = verdict_valid & ~take_direct;

    always @(posedge clk) begin
        if (push_verdict) begin
            verdict_queue[queue_tail] <= {verdict_hold, verdict_code};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            queue_head  <= 3'd0;
            queue_tail  <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (push_verdict) begin
                queue_tail <= queue_tail + 3'd1;
            end
            if (take_queue) begin
                queue_head <= queue_head + 3'd1;
            end
            if (push_verdict && !take_queue) begin
                queue_count <= queue_count + 4'd1;
            end else if (!push_verdict && take_queue) begin
                queue_count <= queue_count - 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Replay sequencing
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            replay_busy    <= 1'b0;
            replay_capture <= 1'b0;
            replay_loaded  <= 1'b0;
            replay_sending <= 1'b0;
            replay_index   <= 2'd0;
        end else begin
            replay_capture <= replay_start;
            if (replay_start) begin
                replay_busy <= 1'b1;
            end else if (replay_done) begin
                replay_busy <= 1'b0;
            end
            if (replay_capture) begin
                replay_loaded <= 1'b1;
            end else if (replay_done) begin
                replay_loaded <= 1'b0;
            end
            if (start_replay) begin
                replay_sending <= 1'b1;
            end else if (replay_done) begin
                replay_sending <= 1'b0;
            end
            if (start_replay || replay_sending) begin
                replay_index <= replay_index + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    reg [45:0] replay_beat;

    always @(*) begin
        case (replay_index)
            2'd0:    replay_beat = replay_token[183:138];
            2'd1:    replay_beat = replay_token[137:92];
            2'd2:    replay_beat = replay_token[91:46];
            default: replay_beat = replay_token[45:0];
        endcase
    end

    always @(posedge clk) begin
        if (reset) begin
            return_valid <= 1'b0;
            return_kind  <= 1'b0;
        end else begin
            return_valid <= replay_sending | start_replay | take_queue | take_direct;
            return_kind  <= replay_sending | start_replay;
        end
    end

    always @(posedge clk) begin
        if (replay_sending || start_replay) begin
            return_beat <= replay_beat;
        end else if (take_queue) begin
            return_beat <= {verdict_queue[queue_head], 30'h0};
        end else if (take_direct) begin
            return_beat <= {verdict_hold, verdict_code, 30'h0};
        end
    end

endmodule
