// ============================================================================
// tve_spare_group.v  Spare cell group for metal-only changes
// ============================================================================

// Every input is tied to a tie cell and every output is left open, so the
// group has no function until a metal change connects it. The flops sit on
// the clock given and take scan_en, so they join the scan chains when stitched.
module tve_spare_group (
    input wire clk,
    input wire scan_en
);

    wire tie_low;
    wire tie_high;

    // Ties
    TIELOx1_ASAP7_75t_L u_tie_low (
        .L (tie_low)
    );

    TIEHIx1_ASAP7_75t_L u_tie_high (
        .H (tie_high)
    );

    // Scan flops
    SDFHx1_ASAP7_75t_L u_flop_0 (
        .CLK (clk),
        .D   (tie_low),
        .SE  (scan_en),
        .SI  (tie_low),
        .QN  ()
    );

    SDFHx1_ASAP7_75t_L u_flop_1 (
        .CLK (clk),
        .D   (tie_low),
        .SE  (scan_en),
        .SI  (tie_low),
        .QN  ()
    );

    // NAND gates
    NAND2xp5_ASAP7_75t_L u_nand_0 (
        .A (tie_high),
        .B (tie_high),
        .Y ()
    );

    NAND2xp5_ASAP7_75t_L u_nand_1 (
        .A (tie_high),
        .B (tie_high),
        .Y ()
    );

    NAND2xp5_ASAP7_75t_L u_nand_2 (
        .A (tie_high),
        .B (tie_high),
        .Y ()
    );

    NAND2xp5_ASAP7_75t_L u_nand_3 (
        .A (tie_high),
        .B (tie_high),
        .Y ()
    );

    // NOR gates
    NOR2xp33_ASAP7_75t_L u_nor_0 (
        .A (tie_low),
        .B (tie_low),
        .Y ()
    );

    NOR2xp33_ASAP7_75t_L u_nor_1 (
        .A (tie_low),
        .B (tie_low),
        .Y ()
    );

    NOR2xp33_ASAP7_75t_L u_nor_2 (
        .A (tie_low),
        .B (tie_low),
        .Y ()
    );

    NOR2xp33_ASAP7_75t_L u_nor_3 (
        .A (tie_low),
        .B (tie_low),
        .Y ()
    );

    // Inverters
    INVx1_ASAP7_75t_L u_inv_0 (
        .A (tie_low),
        .Y ()
    );

    INVx1_ASAP7_75t_L u_inv_1 (
        .A (tie_low),
        .Y ()
    );

    INVx1_ASAP7_75t_L u_inv_2 (
        .A (tie_low),
        .Y ()
    );

    INVx1_ASAP7_75t_L u_inv_3 (
        .A (tie_low),
        .Y ()
    );

    // AND-OR-invert gates
    AOI22xp5_ASAP7_75t_L u_aoi_0 (
        .A1 (tie_low),
        .A2 (tie_low),
        .B1 (tie_low),
        .B2 (tie_low),
        .Y  ()
    );

    AOI22xp5_ASAP7_75t_L u_aoi_1 (
        .A1 (tie_low),
        .A2 (tie_low),
        .B1 (tie_low),
        .B2 (tie_low),
        .Y  ()
    );

    AOI22xp5_ASAP7_75t_L u_aoi_2 (
        .A1 (tie_low),
        .A2 (tie_low),
        .B1 (tie_low),
        .B2 (tie_low),
        .Y  ()
    );

    AOI22xp5_ASAP7_75t_L u_aoi_3 (
        .A1 (tie_low),
        .A2 (tie_low),
        .B1 (tie_low),
        .B2 (tie_low),
        .Y  ()
    );

    // OR-AND-invert gates
    OAI22xp5_ASAP7_75t_L u_oai_0 (
        .A1 (tie_low),
        .A2 (tie_low),
        .B1 (tie_low),
        .B2 (tie_low),
        .Y  ()
    );

    OAI22xp5_ASAP7_75t_L u_oai_1 (
        .A1 (tie_low),
        .A2 (tie_low),
        .B1 (tie_low),
        .B2 (tie_low),
        .Y  ()
    );

    OAI22xp5_ASAP7_75t_L u_oai_2 (
        .A1 (tie_low),
        .A2 (tie_low),
        .B1 (tie_low),
        .B2 (tie_low),
        .Y  ()
    );

    OAI22xp5_ASAP7_75t_L u_oai_3 (
        .A1 (tie_low),
        .A2 (tie_low),
        .B1 (tie_low),
        .B2 (tie_low),
        .Y  ()
    );

    // Buffers
    BUFx2_ASAP7_75t_L u_buf_0 (
        .A (tie_low),
        .Y ()
    );

    BUFx2_ASAP7_75t_L u_buf_1 (
        .A (tie_low),
        .Y ()
    );

    BUFx2_ASAP7_75t_L u_buf_2 (
        .A (tie_low),
        .Y ()
    );

    BUFx2_ASAP7_75t_L u_buf_3 (
        .A (tie_low),
        .Y ()
    );

    // XOR gates
    XOR2xp5_ASAP7_75t_L u_xor_0 (
        .A (tie_low),
        .B (tie_low),
        .Y ()
    );

    XOR2xp5_ASAP7_75t_L u_xor_1 (
        .A (tie_low),
        .B (tie_low),
        .Y ()
    );

    XOR2xp5_ASAP7_75t_L u_xor_2 (
        .A (tie_low),
        .B (tie_low),
        .Y ()
    );

    XOR2xp5_ASAP7_75t_L u_xor_3 (
        .A (tie_low),
        .B (tie_low),
        .Y ()
    );

endmodule
