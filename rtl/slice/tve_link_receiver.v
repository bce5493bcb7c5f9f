// ============================================================================
// tve_link_receiver.v  Dispatch link receiver and inject buffer
// ============================================================================

module tve_link_receiver #(
    parameter INJECT_DEPTH = 6
) (
    input  wire        clk,
    input  wire        reset,

    input  wire        dispatch_valid,
    input  wire [45:0] dispatch_beat,
    output reg         dispatch_credit,

    output wire        head_valid,
    output wire [6:0]  head_domain,
    output wire [11:0] head_epoch,
    output wire [2:0]  head_rights,
    input  wire        inject,
    input  wire [4:0]  inject_slot,

    output wire [3:0]  table_write,
    output wire [4:0]  table_index0,
    output wire [4:0]  table_index1,
    output wire [4:0]  table_index2,
    output wire [4:0]  table_index3,
    output wire [38:0] table_data0,
    output wire [45:0] table_data1,
    output wire [45:0] table_data2,
    output wire [45:0] table_data3
);

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    // The valid bit is kept in one copy for each beat store and one for the
    // counters and the side table, so no copy drives more than six entries.
    reg [4:0]  beat_valid;
    reg [45:0] beat;

    always @(posedge clk) begin
        if (reset) begin
            beat_valid <= 5'b00000;
        end else begin
            beat_valid <= {5{dispatch_valid}};
        end
    end

    always @(posedge clk) begin
        beat <= dispatch_beat;
    end

    // ------------------------------------------------------------------------
    // Inject buffer storage
    // ------------------------------------------------------------------------

    reg [45:0] beat0_store [0:INJECT_DEPTH-1];
    reg [45:0] beat1_store [0:INJECT_DEPTH-1];
    reg [45:0] beat2_store [0:INJECT_DEPTH-1];
    reg [45:0] beat3_store [0:INJECT_DEPTH-1];

    reg [2:0] head;
    reg [2:0] tail;
    reg [2:0] count;

    // ------------------------------------------------------------------------
    // Arrival
    // ------------------------------------------------------------------------

    // receive_beat is the index of the next beat of the token on the link,
    // and receive_entry is the buffer entry that holds it.
    reg [1:0] receive_beat;
    reg [2:0] receive_entry;
    reg       receive_injected;
    reg [4:0] receive_slot;

    wire [2:0] write_entry;
    wire       first_beat;
    wire       last_beat;

    assign first_beat  = beat_valid[4] & (receive_beat == 2'd0);
    assign last_beat   = beat_valid[4] & (receive_beat == 2'd3);
    assign write_entry = (receive_beat == 2'd0) ? tail : receive_entry;

    always @(posedge clk) begin
        if (beat_valid[0] && receive_beat == 2'd0) begin
            beat0_store[write_entry] <= beat;
        end
        if (beat_valid[1] && receive_beat == 2'd1) begin
            beat1_store[write_entry] <= beat;
        end
        if (beat_valid[2] && receive_beat == 2'd2) begin
            beat2_store[write_entry] <= beat;
        end
        if (beat_valid[3] && receive_beat == 2'd3) begin
            beat3_store[write_entry] <= beat;
        end
    end

    // ------------------------------------------------------------------------
    // Head and cut-through state
    // ------------------------------------------------------------------------

    // The head token may still be arriving. Its beats already stored go to
    // the side table at injection, and the rest are written there straight
    // from the link as they arrive.
    wire [45:0] head_beat;
    wire        head_partial;
    wire        inject_partial;

    assign head_valid     = (count != 3'd0);
    assign head_beat      = beat0_store[head];
    assign head_domain    = head_beat[37:31];
    assign head_epoch     = head_beat[30:19];
    assign head_rights    = head_beat[18:16];
    assign head_partial   = (receive_beat != 2'd0) & (head == receive_entry);
    assign inject_partial = inject & head_partial;

    always @(posedge clk) begin
        if (reset) begin
            receive_beat     <= 2'd0;
            receive_entry    <= 3'd0;
            receive_injected <= 1'b0;
            receive_slot     <= 5'd0;
        end else begin
            if (beat_valid[4]) begin
                receive_beat <= receive_beat + 2'd1;
            end
            if (first_beat) begin
                receive_entry <= tail;
            end
            if (last_beat) begin
                receive_injected <= 1'b0;
            end else if (inject_partial) begin
                receive_injected <= 1'b1;
            end
            if (inject_partial) begin
                receive_slot <= inject_slot;
            end
        end
    end

    function [2:0] next_entry;
        input [2:0] entry;
        begin
            next_entry = (entry == INJECT_DEPTH - 1) ? 3'd0 : entry + 3'd1;
        end
    endfunction

    always @(posedge clk) begin
        if (reset) begin
            head            <= 3'd0;
            tail            <= 3'd0;
            count           <= 3'd0;
            dispatch_credit <= 1'b0;
        end else begin
            if (first_beat) begin
                tail <= next_entry(tail);
            end
            if (inject) begin
                head <= next_entry(head);
            end
            if (first_beat && !inject) begin
                count <= count + 3'd1;
            end else if (!first_beat && inject) begin
                count <= count - 3'd1;
            end
            dispatch_credit <= inject;
        end
    end

    // ------------------------------------------------------------------------
    // Side-table writes
    // ------------------------------------------------------------------------

    wire [3:0] stored;
    wire [3:0] direct;
    wire       direct_enable;

    assign direct_enable = beat_valid[4] & (receive_injected | inject_partial);

    assign stored[0] = 1'b1;
    assign stored[1] = ~head_partial | (receive_beat > 2'd1);
    assign stored[2] = ~head_partial | (receive_beat > 2'd2);
    assign stored[3] = ~head_partial;

    assign direct[0] = 1'b0;
    assign direct[1] = direct_enable & (receive_beat == 2'd1);
    assign direct[2] = direct_enable & (receive_beat == 2'd2);
    assign direct[3] = direct_enable & (receive_beat == 2'd3);

    assign table_write = ({4{inject}} & stored) | direct;

    // A token injected earlier is the only one still arriving, since tokens
    // leave the buffer in order.
    assign table_index0 = inject_slot;
    assign table_index1 = receive_injected ? receive_slot : inject_slot;
    assign table_index2 = receive_injected ? receive_slot : inject_slot;
    assign table_index3 = receive_injected ? receive_slot : inject_slot;

    assign table_data0 = {head_beat[45:38], head_beat[30:0]};
    assign table_data1 = direct[1] ? beat : beat1_store[head];
    assign table_data2 = direct[2] ? beat : beat2_store[head];
    assign table_data3 = direct[3] ? beat : beat3_store[head];

endmodule
