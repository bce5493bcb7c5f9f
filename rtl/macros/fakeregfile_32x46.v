// ============================================================================
// fakeregfile_32x46.v  Behavioural model of the 32x46 1R1W macro
// ============================================================================

// Simulation only. Read data is registered and valid after the rclk edge that
// samples raddr_in. A wmask bit of 1 writes that bit. With both clocks tied
// together, a read and a write of one address in the same cycle return the
// old word.
module fakeregfile_32x46 (
    input  wire        rclk,
    input  wire        wclk,
    output reg  [45:0] rdata_out,
    input  wire        wen_in,
    input  wire        ren_in,
    input  wire [4:0]  raddr_in,
    input  wire [4:0]  waddr_in,
    input  wire [45:0] wdata_in,
    input  wire [45:0] wmask_in
);

    reg [45:0] memory [0:31];

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
