// ============================================================================
// tve_rf_32x46.v  Register file wrapper (32x46 1R1W)
// ============================================================================

// Both macro clocks run on the core clock.
module tve_rf_32x46 (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [4:0]  read_address,
    output wire [45:0] read_data,
    input  wire        write_enable,
    input  wire [4:0]  write_address,
    input  wire [45:0] write_data,
    input  wire [45:0] write_mask
);

    fakeregfile_32x46 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .rdata_out (read_data),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
