// ============================================================================
// tve_config_port.v  Ordered key queue, slice window and key writes
// ============================================================================

module tve_config_port #(
    parameter STAGES      = 16,
    parameter QUEUE_DEPTH = 4
) (
    input  wire              clk,
    input  wire              reset,

    input  wire              key_valid,
    output wire              key_ready,
    input  wire              key_commit,
    input  wire [6:0]        key_domain,
    input  wire [4:0]        key_round,
    input  wire [31:0]       key_data,

    output reg               window_open,
    output reg  [6:0]        window_domain,

    output wire [STAGES-1:0] write_request,
    output wire [7:0]        write_address,
    output wire [31:0]       write_data,
    input  wire [STAGES-1:0] write_accept,

    input  wire              wrap_free,
    output wire              skip_inject,

    output wire              commit_apply,
    output wire [6:0]        commit_domain,
    output reg               config_close
);

    // ------------------------------------------------------------------------
    // Key queue
    // ------------------------------------------------------------------------

    reg        queue_commit [0:QUEUE_DEPTH-1];
    reg [6:0]  queue_domain [0:QUEUE_DEPTH-1];
    reg [4:0]  queue_round  [0:QUEUE_DEPTH-1];
    reg [31:0] queue_data   [0:QUEUE_DEPTH-1];

    reg [1:0]  head;
    reg [1:0]  tail;
    reg [2:0]  count;

    wire       push;
    wire       pop;
    wire       head_valid;
    wire       head_commit;
    wire [6:0] head_domain;
    wire [4:0] head_round;

    assign key_ready  = ~reset & (count != QUEUE_DEPTH);
    assign push       = key_valid & key_ready;
    assign head_valid = (count != 3'd0);

    assign head_commit = queue_commit[head];
    assign head_domain = queue_domain[head];
    assign head_round  = queue_round[head];

    always @(posedge clk) begin
        if (push) begin
            queue_commit[tail] <= key_commit;
            queue_domain[tail] <= key_domain;
            queue_round[tail]  <= key_round;
            queue_data[tail]   <= key_data;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            head  <= 2'd0;
            tail  <= 2'd0;
            count <= 3'd0;
        end else begin
            if (push) begin
                tail <= tail + 2'd1;
            end
            if (pop) begin
                head <= head + 2'd1;
            end
            if (push && !pop) begin
                count <= count + 3'd1;
            end else if (!push && pop) begin
                count <= count - 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slice window
    // ------------------------------------------------------------------------

    // window_marked rises one cycle after the window opens. By then every
    // token of the domain in the ring carries its stale mark, so no key
    // write lands before it.
    reg window_marked;

    wire open_request;

    assign open_request = push & ~key_commit & (~window_open | commit_apply);

    always @(posedge clk) begin
        if (reset) begin
            window_open   <= 1'b0;
            window_domain <= 7'd0;
            window_marked <= 1'b0;
            config_close  <= 1'b0;
        end else begin
            if (open_request) begin
                window_open   <= 1'b1;
                window_domain <= key_domain;
            end else if (commit_apply) begin
                window_open <= 1'b0;
            end
            window_marked <= window_open & ~commit_apply;
            config_close  <= commit_apply;
        end
    end

    // ------------------------------------------------------------------------
    // Head application
    // ------------------------------------------------------------------------

    wire write_pending;
    wire write_landed;

    assign write_pending = head_valid & ~head_commit & window_marked;
    assign write_landed  = |write_accept;

    assign commit_apply  = head_valid & head_commit;
    assign commit_domain = head_domain;
    assign pop           = write_landed | commit_apply;

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : u_request
            localparam [3:0] STAGE_INDEX = stage;

            assign write_request[stage] = write_pending & (head_round[3:0] == STAGE_INDEX);
        end
    endgenerate

    assign write_address = {head_round[4], head_domain};
    assign write_data    = queue_data[head];

    // ------------------------------------------------------------------------
    // Injection skip
    // ------------------------------------------------------------------------

    // After a full revolution without an idle cycle at the write's stage, one
    // injection is skipped. The hole reaches every stage within a revolution,
    // so no second skip is asked for in that time.
    reg [5:0] wait_count;
    reg [5:0] hole_timer;

    assign skip_inject = wait_count[5] & (hole_timer == 6'd0);

    always @(posedge clk) begin
        if (reset) begin
            wait_count <= 6'd0;
            hole_timer <= 6'd0;
        end else begin
            if (!write_pending || write_landed) begin
                wait_count <= 6'd0;
            end else if (!wait_count[5]) begin
                wait_count <= wait_count + 6'd1;
            end
            if (skip_inject && wrap_free) begin
                hole_timer <= 6'd33;
            end else if (hole_timer != 6'd0) begin
                hole_timer <= hole_timer - 6'd1;
            end
        end
    end

endmodule
