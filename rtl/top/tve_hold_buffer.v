// ============================================================================
// tve_hold_buffer.v  Request descriptors, 256 x 192 in six register files
// ============================================================================

module tve_hold_buffer (
    input  wire         clk,

    // allocation
    input  wire         write_valid,
    input  wire [7:0]   write_index,
    input  wire [191:0] write_data,

    // release
    input  wire         read_valid,
    input  wire [7:0]   read_index,
    output wire [191:0] read_data
);

    // bank = index[7], three 64-bit words per bank
    wire [1:0]   bank_write;
    wire [1:0]   bank_read;
    wire [383:0] bank_data;
    reg          read_bank;

    assign bank_write[0] = write_valid & ~write_index[7];
    assign bank_write[1] = write_valid & write_index[7];
    assign bank_read[0]  = read_valid & ~read_index[7];
    assign bank_read[1]  = read_valid & read_index[7];

    genvar bank;
    genvar word;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            for (word = 0; word < 3; word = word + 1) begin : g_word
                tve_rf_128x64 u_memory (
                    .clk           (clk),
                    .read_enable   (bank_read[bank]),
                    .read_address  (read_index[6:0]),
                    .read_data     (bank_data[192*bank+64*word+63:192*bank+64*word]),
                    .write_enable  (bank_write[bank]),
                    .write_address (write_index[6:0]),
                    .write_data    (write_data[64*word+63:64*word]),
                    .write_mask    ({64{1'b1}})
                );
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (read_valid) begin
            read_bank <= read_index[7];
        end
    end

    assign read_data = read_bank ? bank_data[383:192] : bank_data[191:0];

endmodule
