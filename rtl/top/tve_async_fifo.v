// ============================================================================
// tve_async_fifo.v  Gray-pointer clock-crossing FIFO
// ============================================================================

module tve_async_fifo #(
    parameter WIDTH        = 32,
    parameter ADDRESS_BITS = 2
) (
    // write side
    input  wire             write_clk,
    input  wire             write_clear,
    input  wire             write_enable,
    input  wire             write_valid,
    output wire             write_ready,
    input  wire [WIDTH-1:0] write_data,

    // read side
    input  wire             read_clk,
    input  wire             read_clear,
    input  wire             read_enable,
    output wire             read_valid,
    input  wire             read_ready,
    output wire [WIDTH-1:0] read_data
);

    localparam DEPTH = 1 << ADDRESS_BITS;
    localparam POINTER_BITS = ADDRESS_BITS + 1;

    reg  [WIDTH-1:0]        storage [0:DEPTH-1];
    reg  [POINTER_BITS-1:0] write_binary;
    reg  [POINTER_BITS-1:0] write_gray;
    reg  [POINTER_BITS-1:0] read_binary;
    reg  [POINTER_BITS-1:0] read_gray;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    wire [POINTER_BITS-1:0] read_gray_synced;
    wire [POINTER_BITS-1:0] write_binary_next;
    wire                    full;
    wire                    push;

    tve_sync2 #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
        .clk      (write_clk),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    assign full = (write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2],
                                  read_gray_synced[POINTER_BITS-3:0]});
    assign write_ready = write_enable & ~write_clear & ~full;
    assign push = write_valid & write_ready;
    assign write_binary_next = write_binary + 1'b1;

    always @(posedge write_clk) begin
        if (write_clear) begin
            write_binary <= {POINTER_BITS{1'b0}};
            write_gray <= {POINTER_BITS{1'b0}};
        end else if (push) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    always @(posedge write_clk) begin
        if (push) begin
            storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    wire [POINTER_BITS-1:0] write_gray_synced;
    wire [POINTER_BITS-1:0] read_binary_next;
    wire                    empty;
    wire                    pop;

    tve_sync2 #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
        .clk      (read_clk),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    assign empty = (read_gray == write_gray_synced);
    assign read_valid = read_enable & ~read_clear & ~empty;
    assign pop = read_valid & read_ready;
    assign read_binary_next = read_binary + 1'b1;

    // Storage is read across the clock boundary: an entry is stable from the
    // write edge, two read cycles before its pointer is seen here.
    assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

    always @(posedge read_clk) begin
        if (read_clear) begin
            read_binary <= {POINTER_BITS{1'b0}};
            read_gray <= {POINTER_BITS{1'b0}};
        end else if (pop) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

endmodule
