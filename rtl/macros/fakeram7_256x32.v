// ============================================================================
// fakeram7_256x32.v  Behavioural model of the 256x32 1RW macro
// ============================================================================

// Simulation only. Read data is registered and valid after the edge that
// samples the address. A write leaves rd_out unchanged, and so does a cycle
// with ce_in low.
module fakeram7_256x32 (
    input  wire        clk,
    output reg  [31:0] rd_out,
    input  wire        we_in,
    input  wire        ce_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in
);

    reg [31:0] memory [0:255];

    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
