// ============================================================================
// tve_ram_256x32.v  Round-key memory wrapper (256x32 1RW)
// ============================================================================

module tve_ram_256x32 (
    input  wire        clk,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output wire [31:0] read_data
);

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .rd_out  (read_data),
        .we_in   (write_enable),
        .ce_in   (chip_enable),
        .addr_in (address),
        .wd_in   (write_data)
    );

endmodule
