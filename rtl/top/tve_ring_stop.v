// ============================================================================
// tve_ring_stop.v  Register ring node 1
// ============================================================================

module tve_ring_stop (
    input  wire        ring_clk,
    input  wire        ring_reset,
    input  wire        core_ready,

    // ring ports
    input  wire        ring_in_valid,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [15:0] ring_out_data,

    // commands to the core, {write, address[7:0], data[31:0]}
    output wire        command_valid,
    input  wire        command_ready,
    output wire [40:0] command_data,

    // responses from the core, {write, status[1:0], data[31:0]}
    input  wire        response_valid,
    output wire        response_ready,
    input  wire [34:0] response_data
);

    localparam [4:0] NODE           = 5'h01;
    localparam [2:0] TYPE_READ      = 3'b001;
    localparam [2:0] TYPE_WRITE     = 3'b010;
    localparam [2:0] TYPE_READ_RSP  = 3'b101;
    localparam [2:0] TYPE_WRITE_RSP = 3'b110;
    localparam [1:0] STATUS_RESET   = 2'd2;
    localparam       BUFFER_DEPTH   = 8;

    // ------------------------------------------------------------------------
    // Input frame parse
    // ------------------------------------------------------------------------

    reg  [1:0]  in_remaining;
    reg         in_local;
    reg  [7:0]  request_address;
    reg  [15:0] request_data_high;

    wire        in_header;
    wire [2:0]  in_type;
    wire        in_long;
    wire        header_local;
    wire        beat_local;
    wire        pass_beat;
    wire        local_done;
    wire        local_write;
    wire [7:0]  local_address;

    assign in_header = ring_in_valid & (in_remaining == 2'd0);
    assign in_type = ring_in_data[15:13];
    assign in_long = (in_type == TYPE_WRITE) | (in_type == TYPE_READ_RSP);
    assign header_local = (ring_in_data[12:8] == NODE) & ((in_type == TYPE_READ) | (in_type == TYPE_WRITE));
    assign beat_local = in_header ? header_local : in_local;
    assign pass_beat = ring_in_valid & ~beat_local;
    assign local_done = ring_in_valid & beat_local & (in_header ? (in_type == TYPE_READ) : (in_remaining == 2'd1));
    assign local_write = ~in_header;
    assign local_address = in_header ? ring_in_data[7:0] : request_address;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            in_remaining <= 2'd0;
            in_local <= 1'b0;
        end else if (ring_in_valid) begin
            if (in_header) begin
                in_remaining <= in_long ? 2'd2 : 2'd0;
                in_local <= header_local;
            end else begin
                in_remaining <= in_remaining - 2'd1;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (in_header) begin
            request_address <= ring_in_data[7:0];
        end
        if (ring_in_valid & ~in_header & (in_remaining == 2'd2)) begin
            request_data_high <= ring_in_data;
        end
    end

    // ------------------------------------------------------------------------
    // Command issue and response slot
    // ------------------------------------------------------------------------

    // One request to this node may be outstanding. The slot holds the one
    // response waiting to be inserted into the ring.
    reg         outstanding;
    reg         outstanding_write;
    reg         slot_valid;
    reg         slot_write;
    reg  [1:0]  slot_status;
    reg  [31:0] slot_data;

    wire        node_busy;
    wire        issue;
    wire        refuse;
    wire        response_take;
    wire        flush_answer;
    wire        insert_last;

    assign node_busy = outstanding | slot_valid;
    assign issue = local_done & ~node_busy & command_ready;
    assign refuse = local_done & ~node_busy & ~command_ready;
    assign command_valid = local_done & ~node_busy;
    assign command_data = {local_write, local_address, request_data_high, ring_in_data};
    assign response_ready = ~slot_valid;
    assign response_take = response_valid & ~slot_valid & outstanding;

    // The crossing was cleared under an outstanding command, so it is
    // answered here. A write answered this way may still have taken effect.
    assign flush_answer = outstanding & ~core_ready & ~slot_valid;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            outstanding <= 1'b0;
        end else if (issue) begin
            outstanding <= 1'b1;
        end else if (response_take | flush_answer) begin
            outstanding <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (issue) begin
            outstanding_write <= local_write;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            slot_valid <= 1'b0;
        end else if (refuse | response_take | flush_answer) begin
            slot_valid <= 1'b1;
        end else if (insert_last) begin
            slot_valid <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (refuse) begin
            slot_write <= local_write;
            slot_status <= STATUS_RESET;
            slot_data <= 32'd0;
        end else if (response_take) begin
            slot_write <= response_data[34];
            slot_status <= response_data[33:32];
            slot_data <= response_data[31:0];
        end else if (flush_answer) begin
            slot_write <= outstanding_write;
            slot_status <= STATUS_RESET;
            slot_data <= 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Elastic buffer and output
    // ------------------------------------------------------------------------

    reg  [16:0] buffer [0:BUFFER_DEPTH-1];
    reg  [2:0]  buffer_head;
    reg  [2:0]  buffer_tail;
    reg  [3:0]  buffer_count;
    reg  [1:0]  out_remaining;
    reg         inserting;
    reg  [1:0]  insert_beat;
    reg         out_valid;
    reg  [15:0] out_data;

    wire [3:0]  slot_length;
    wire        insert_start;
    wire        insert_now;
    wire [1:0]  insert_index;
    wire [15:0] insert_data;
    wire        buffer_pop;
    wire        buffer_push;
    wire        direct;
    wire [16:0] buffer_front;
    wire        pass_out;
    wire        pass_out_header;
    wire [15:0] pass_out_data;

    // A response goes out only between frames, and only when the buffer can
    // take every beat that may arrive while it is sent, so no beat is lost.
    assign slot_length = slot_write ? 4'd1 : 4'd3;
    assign insert_start = slot_valid & ~inserting & (out_remaining == 2'd0) & ((buffer_count + slot_length) <= BUFFER_DEPTH);
    assign insert_now = insert_start | inserting;
    assign insert_index = inserting ? insert_beat : 2'd0;
    assign insert_last = insert_now & (slot_write | (insert_index == 2'd2));
    assign insert_data = (insert_index == 2'd0) ? {(slot_write ? TYPE_WRITE_RSP : TYPE_READ_RSP), NODE, 6'd0, slot_status} :
                         (insert_index == 2'd1) ? slot_data[31:16] :
                                                  slot_data[15:0];

    assign buffer_front = buffer[buffer_head];
    assign buffer_pop = ~insert_now & (buffer_count != 4'd0);
    assign direct = ~insert_now & (buffer_count == 4'd0) & pass_beat;
    assign buffer_push = pass_beat & ~direct;
    assign pass_out = buffer_pop | direct;
    assign pass_out_header = buffer_pop ? buffer_front[16] : in_header;
    assign pass_out_data = buffer_pop ? buffer_front[15:0] : ring_in_data;

    always @(posedge ring_clk) begin
        if (buffer_push) begin
            buffer[buffer_tail] <= {in_header, ring_in_data};
        end
    end

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            buffer_head <= 3'd0;
            buffer_tail <= 3'd0;
            buffer_count <= 4'd0;
        end else begin
            if (buffer_push) begin
                buffer_tail <= buffer_tail + 3'd1;
            end
            if (buffer_pop) begin
                buffer_head <= buffer_head + 3'd1;
            end
            if (buffer_push & ~buffer_pop) begin
                buffer_count <= buffer_count + 4'd1;
            end else if (buffer_pop & ~buffer_push) begin
                buffer_count <= buffer_count - 4'd1;
            end
        end
    end

    // output frame position
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            out_remaining <= 2'd0;
        end else if (pass_out) begin
            if (pass_out_header) begin
                out_remaining <= ((pass_out_data[15:13] == TYPE_WRITE) | (pass_out_data[15:13] == TYPE_READ_RSP)) ? 2'd2 : 2'd0;
            end else begin
                out_remaining <= out_remaining - 2'd1;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            inserting <= 1'b0;
            insert_beat <= 2'd0;
        end else if (insert_last) begin
            inserting <= 1'b0;
            insert_beat <= 2'd0;
        end else if (insert_now) begin
            inserting <= 1'b1;
            insert_beat <= insert_index + 2'd1;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= insert_now | pass_out;
        end
    end

    always @(posedge ring_clk) begin
        if (insert_now) begin
            out_data <= insert_data;
        end else if (pass_out) begin
            out_data <= pass_out_data;
        end
    end

    assign ring_out_valid = out_valid & ~ring_reset;
    assign ring_out_data = out_data;

endmodule
