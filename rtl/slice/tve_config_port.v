// ============================================================================
// tve_config_port.v  Ordered key queue, slice window and key writes
// ============================================================================

module tve_config_port #(
    parameter STAGES      = 16,
    parameter QUEUE_DEPTH = 4
) (
    input  wire              clk,
    input  wire              reset,
    input  wire              reset_next,

    input  wire              key_valid,
    output reg               key_ready,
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
    // Port register
    // ------------------------------------------------------------------------

    reg        input_valid;
    reg        input_commit;
    reg [6:0]  input_domain;
    reg [4:0]  input_round;
    reg [31:0] input_data;

    always @(posedge clk) begin
        if (reset) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= key_valid & key_ready;
        end
    end

    always @(posedge clk) begin
        input_commit <= key_commit;
        input_domain <= key_domain;
        input_round  <= key_round;
        input_data   <= key_data;
    end

    // ------------------------------------------------------------------------
    // Key queue
    // ------------------------------------------------------------------------

    // Entry 0 is the head, so the write address and data reach the sixteen
    // memories straight from registers. A pop moves every entry down by one,
    // and a push fills the first free entry after that move.
    localparam WIDTH = 45;

    reg  [WIDTH*QUEUE_DEPTH-1:0] queue;
    reg  [2:0]                   count;

    wire             push;
    wire             pop;
    wire [2:0]       fill_index;
    wire [WIDTH-1:0] head_entry;
    wire             head_valid;
    wire             head_commit;
    wire [6:0]       head_domain;
    wire [4:0]       head_round;
    wire [31:0]      head_data;

    assign push       = input_valid;
    assign fill_index = pop ? (count - 3'd1) : count;

    assign head_entry  = queue[WIDTH-1:0];
    assign head_valid  = (count != 3'd0);
    assign head_commit = head_entry[44];
    assign head_domain = head_entry[43:37];
    assign head_round  = head_entry[36:32];
    assign head_data   = head_entry[31:0];

    integer entry;

    always @(posedge clk) begin
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
            if (push && fill_index == entry[2:0]) begin
                queue[WIDTH*entry +: WIDTH] <= {input_commit, input_domain, input_round, input_data};
            end else if (pop && entry < QUEUE_DEPTH - 1) begin
                queue[WIDTH*entry +: WIDTH] <= queue[WIDTH*(entry+1) +: WIDTH];
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            count <= 3'd0;
        end else if (push && !pop) begin
            count <= count + 3'd1;
        end else if (!push && pop) begin
            count <= count - 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Registered ready
    // ------------------------------------------------------------------------

    // A command accepted at the port is pushed one edge later, so ready is
    // an almost-full flag. It stays high only while the queue after this
    // edge, plus one command for the port register if ready is high now,
    // leaves room for one more. Ready is low in every cycle in which the
    // slice's own reset is high.
    wire [2:0] count_next;
    wire [2:0] count_bound;

    assign count_next  = count + {2'b00, push} - {2'b00, pop};
    assign count_bound = count_next + {2'b00, key_ready};

    always @(posedge clk) begin
        if (reset_next) begin
            key_ready <= 1'b0;
        end else begin
            key_ready <= (count_bound < QUEUE_DEPTH);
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

    assign open_request = push & ~input_commit & (~window_open | commit_apply);

    always @(posedge clk) begin
        if (reset) begin
            window_open   <= 1'b0;
            window_domain <= 7'd0;
            window_marked <= 1'b0;
            config_close  <= 1'b0;
        end else begin
            if (open_request) begin
                window_open   <= 1'b1;
                window_domain <= input_domain;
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
    assign write_data    = head_data;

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
