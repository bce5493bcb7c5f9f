// ============================================================================
// tve_sm4_linear.v  SM4 linear transform L with the X0 XOR
// ============================================================================

// The XOR with X0 is folded into the same tree as L so that the six terms
// take three XOR levels.
module tve_sm4_linear (
    input  wire [31:0] substituted,
    input  wire [31:0] word_x0,
    output wire [31:0] result
);

    wire [31:0] rotate_2;
    wire [31:0] rotate_10;
    wire [31:0] rotate_18;
    wire [31:0] rotate_24;

    assign rotate_2  = {substituted[29:0], substituted[31:30]};
    assign rotate_10 = {substituted[21:0], substituted[31:22]};
    assign rotate_18 = {substituted[13:0], substituted[31:14]};
    assign rotate_24 = {substituted[7:0], substituted[31:8]};

    assign result = (word_x0 ^ substituted) ^ (rotate_2 ^ rotate_10) ^ (rotate_18 ^ rotate_24);

endmodule
