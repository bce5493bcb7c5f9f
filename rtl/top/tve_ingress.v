// ============================================================================
// tve_ingress.v  Request register, hold index allocation, descriptor transit
// ============================================================================

module tve_ingress (
    input  wire         clk,
    input  wire         reset,
    input  wire         reset_next,

    // request port
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [191:0] req_data,

    // token queue toward the distributor
    output wire         queue_valid,
    output wire [183:0] queue_token_held,
    output wire         queue_blocked,
    input  wire         queue_pop,

    // descriptor toward the hold buffer and status array, row all zero
    // when none
    output reg          alloc_valid,
    output reg  [7:0]   alloc_index,
    output reg  [15:0]  alloc_row,
    output reg  [15:0]  alloc_column,
    output reg  [191:0] alloc_request,
    output reg          alloc_killed,

    // rekey window
    input  wire         window_open,
    input  wire [6:0]   window_domain,

    // revocation, in the match's first cycle
    input  wire         bump_valid,
    input  wire [6:0]   bump_domain,

    // hold index returned at the verdict port
    input  wire         release_done,
    output wire [8:0]   allocation_pointer
);

    localparam QUEUE_DEPTH = 8;

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------

    // Queue credits cover the request register, the transit stage and the
    // queue itself, so nothing between the port and the queue ever stalls.
    // The counters take request_valid, the registered accept, one cycle after
    // the port, so req_valid reaches only ready_q and request_valid. Their
    // values as of the port's cycle are rebuilt with request_valid.
    reg        ready_q;
    reg        request_valid;
    reg  [3:0] queue_credit;
    reg  [8:0] hold_count;
    reg  [8:0] tail;
    wire       accept;
    wire [3:0] queue_credit_now;
    wire [8:0] tail_now;
    wire [3:0] queue_credit_kept;
    wire [3:0] queue_credit_taken;
    wire       hold_drop;
    wire       hold_full_now;
    wire       hold_last_now;
    wire       hold_full_idle;
    wire       hold_full_taken;
    wire       ready_idle;
    wire       ready_taken;

    // The port gate has its own copy of the core reset flop, fed from the
    // same synchroniser output, so it asserts at the same edge as core_reset
    // and sits beside the port.
    reg port_reset;

    always @(posedge clk) begin
        port_reset <= reset_next;
    end

    assign req_ready          = ready_q & ~port_reset;
    assign accept             = req_valid & req_ready;
    assign queue_credit_now   = queue_credit - {3'b000, request_valid};
    assign tail_now           = tail + {8'h00, request_valid};
    assign allocation_pointer = tail_now;

    // req_valid and queue_pop arrive late, so they only select between
    // results prepared without them.
    assign queue_credit_kept  = queue_pop ? queue_credit_now + 4'd1 : queue_credit_now;
    assign queue_credit_taken = queue_credit_kept - 4'd1;
    assign hold_drop          = release_done & ~request_valid;

    // The hold buffer is full at 256 entries. Fullness after this cycle is
    // decoded from the registered count near the limit, away from the
    // count's carry chain.
    assign hold_full_now      = ((hold_count == 9'd256) & ~request_valid) | ((hold_count == 9'd255) & request_valid);
    assign hold_last_now      = ((hold_count == 9'd255) & ~request_valid) | ((hold_count == 9'd254) & request_valid);
    assign hold_full_idle     = hold_full_now & ~release_done;
    assign hold_full_taken    = hold_full_now | (hold_last_now & ~release_done);
    assign ready_idle         = (queue_credit_kept != 4'd0) & ~hold_full_idle;
    assign ready_taken        = (queue_credit_taken != 4'd0) & ~hold_full_taken;

    always @(posedge clk) begin
        if (reset) begin
            ready_q       <= 1'b0;
            request_valid <= 1'b0;
            queue_credit  <= QUEUE_DEPTH[3:0];
            hold_count    <= 9'd0;
            tail          <= 9'd0;
        end else begin
            ready_q       <= accept ? ready_taken : ready_idle;
            request_valid <= accept;
            queue_credit  <= queue_credit_kept;
            hold_count    <= hold_count + {{8{hold_drop}}, release_done ^ request_valid};
            tail          <= tail_now;
        end
    end

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------

    reg [191:0] request_data;
    reg [7:0]   request_index;
    wire        request_hit;

    always @(posedge clk) begin
        request_data  <= req_data;
        request_index <= tail_now[7:0];
    end

    assign request_hit = bump_valid & (request_data[159:153] == bump_domain);

    // ------------------------------------------------------------------------
    // Token transit and queue
    // ------------------------------------------------------------------------

    reg         transit_valid;
    reg [183:0] transit_token;

    always @(posedge clk) begin
        if (reset) begin
            transit_valid <= 1'b0;
        end else begin
            transit_valid <= request_valid;
        end
    end

    // token = hold index, domain..opcode, tag, region_page..length
    always @(posedge clk) begin
        transit_token <= {request_index, request_data[159:136], request_data[191:160], request_data[135:16]};
    end

    reg [183:0] queue_entry [0:QUEUE_DEPTH-1];
    reg [2:0]   queue_write;
    reg [2:0]   queue_read;
    reg [2:0]   queue_read_copy;
    reg [2:0]   queue_read_held;
    reg [3:0]   queue_count;
    wire [3:0]  queue_count_kept;

    assign queue_count_kept = queue_count + {3'b000, transit_valid};

    always @(posedge clk) begin
        if (transit_valid) begin
            queue_entry[queue_write] <= transit_token;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            queue_write     <= 3'd0;
            queue_read      <= 3'd0;
            queue_read_copy <= 3'd0;
            queue_count     <= 4'd0;
        end else begin
            queue_write     <= queue_write + {2'b00, transit_valid};
            queue_read      <= queue_pop ? queue_read + 3'd1 : queue_read;
            queue_read_copy <= queue_pop ? queue_read_copy + 3'd1 : queue_read_copy;
            queue_count     <= queue_pop ? queue_count_kept - 4'd1 : queue_count_kept;
        end
    end

    assign queue_valid = (queue_count != 4'd0);
    // The distributor and the replay queue register their decisions and
    // take the token in the next cycle, through the read pointer of the
    // previous cycle. A popped entry is written again at the earliest four
    // edges after the pop, because the queue credits count it until then.
    always @(posedge clk) begin
        queue_read_held <= queue_read;
    end

    assign queue_token_held = queue_entry[queue_read_held];

    // Every entry is compared with the window's domain, and a second copy of
    // the read pointer picks the head's result, which starts the
    // distributor's decision, away from the wide token mux.
    wire [QUEUE_DEPTH-1:0] entry_blocked;

    genvar q;
    generate
        for (q = 0; q < QUEUE_DEPTH; q = q + 1) begin : g_queue
            assign entry_blocked[q] = window_open & (queue_entry[q][175:169] == window_domain);
        end
    endgenerate

    assign queue_blocked = entry_blocked[queue_read_copy];

    // ------------------------------------------------------------------------
    // Descriptor transit east
    // ------------------------------------------------------------------------

    // Every stage compares the bumped domain, so a request still on its way
    // to the status array is killed like one already held there.
    reg         east1_valid;
    reg [191:0] east1_request;
    reg [7:0]   east1_index;
    reg         east1_killed;
    reg         east2_valid;
    reg [191:0] east2_request;
    reg [7:0]   east2_index;
    reg         east2_killed;
    wire        east1_hit;
    wire        east2_hit;

    assign east1_hit = bump_valid & (east1_request[159:153] == bump_domain);
    assign east2_hit = bump_valid & (east2_request[159:153] == bump_domain);

    always @(posedge clk) begin
        if (reset) begin
            east1_valid <= 1'b0;
            east2_valid <= 1'b0;
            alloc_valid <= 1'b0;
        end else begin
            east1_valid <= request_valid;
            east2_valid <= east1_valid;
            alloc_valid <= east2_valid;
        end
    end

    always @(posedge clk) begin
        east1_request <= request_data;
        east1_index   <= request_index;
        east1_killed  <= request_hit;
        east2_request <= east1_request;
        east2_index   <= east1_index;
        east2_killed  <= east1_killed | east1_hit;
        alloc_request <= east2_request;
        alloc_index   <= east2_index;
        alloc_row     <= {16{east2_valid}} & (16'h0001 << east2_index[7:4]);
        alloc_column  <= 16'h0001 << east2_index[3:0];
        alloc_killed  <= east2_killed | east2_hit;
    end

endmodule
