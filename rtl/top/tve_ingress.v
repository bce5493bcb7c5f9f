// ============================================================================
// tve_ingress.v  Request register, hold index allocation, descriptor transit
// ============================================================================

module tve_ingress (
    input  wire         clk,
    input  wire         reset,
    input  wire         port_reset,

    // request port
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [191:0] req_data,

    // token queue toward the distributor
    output wire         queue_valid,
    output wire [183:0] queue_token,
    output wire [6:0]   queue_domain,
    input  wire         queue_pop,

    // descriptor toward the hold buffer and status array
    output reg          alloc_valid,
    output reg  [7:0]   alloc_index,
    output reg  [15:0]  alloc_row,
    output reg  [15:0]  alloc_column,
    output reg  [191:0] alloc_request,
    output reg          alloc_killed,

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
    reg        ready_q;
    reg  [3:0] queue_credit;
    reg  [8:0] hold_count;
    reg  [8:0] tail;
    wire       accept;
    wire [3:0] queue_credit_kept;
    wire [3:0] queue_credit_taken;
    wire [8:0] hold_count_idle;
    wire [8:0] hold_count_taken;
    wire       ready_idle;
    wire       ready_taken;

    assign req_ready          = ready_q & ~port_reset;
    assign accept             = req_valid & req_ready;
    assign allocation_pointer = tail;

    // req_valid and queue_pop arrive late, so they only select between
    // results prepared without them.
    assign queue_credit_kept  = queue_pop ? queue_credit + 4'd1 : queue_credit;
    assign queue_credit_taken = queue_credit_kept - 4'd1;
    assign hold_count_idle    = hold_count - {8'h00, release_done};
    assign hold_count_taken   = hold_count_idle + 9'd1;
    assign ready_idle         = (queue_credit_kept != 4'd0) & ~hold_count_idle[8];
    assign ready_taken        = (queue_credit_taken != 4'd0) & ~hold_count_taken[8];

    always @(posedge clk) begin
        if (reset) begin
            ready_q      <= 1'b0;
            queue_credit <= QUEUE_DEPTH[3:0];
            hold_count   <= 9'd0;
            tail         <= 9'd0;
        end else if (accept) begin
            ready_q      <= ready_taken;
            queue_credit <= queue_credit_taken;
            hold_count   <= hold_count_taken;
            tail         <= tail + 9'd1;
        end else begin
            ready_q      <= ready_idle;
            queue_credit <= queue_credit_kept;
            hold_count   <= hold_count_idle;
        end
    end

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------

    reg         request_valid;
    reg [191:0] request_data;
    reg [7:0]   request_index;
    wire        request_hit;

    always @(posedge clk) begin
        if (reset) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= accept;
        end
    end

    always @(posedge clk) begin
        request_data  <= req_data;
        request_index <= tail[7:0];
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
    assign queue_token = queue_entry[queue_read];

    // A second copy of the read pointer selects the head's domain, which
    // starts the distributor's decision, away from the wide token mux.
    assign queue_domain = queue_entry[queue_read_copy][175:169];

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
        alloc_row     <= 16'h0001 << east2_index[7:4];
        alloc_column  <= 16'h0001 << east2_index[3:0];
        alloc_killed  <= east2_killed | east2_hit;
    end

endmodule
