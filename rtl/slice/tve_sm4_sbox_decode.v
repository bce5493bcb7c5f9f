// ============================================================================
// tve_sm4_sbox_decode.v  S-box input byte to one-hot nibble lines
// ============================================================================

module tve_sm4_sbox_decode (
    input  wire [7:0]  in_byte,
    output wire [15:0] high_lines,
    output wire [15:0] low_lines
);

    genvar value;
    generate
        for (value = 0; value < 16; value = value + 1) begin : u_line
            localparam [3:0] NIBBLE = value;

            assign high_lines[value] = (in_byte[7:4] == NIBBLE);
            assign low_lines[value]  = (in_byte[3:0] == NIBBLE);
        end
    endgenerate

endmodule
