// ============================================================================
// tve_clock_gate.v  Integrated clock gate wrapper
// ============================================================================

// test_enable holds the gate open during scan shift.
module tve_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_R u_gate (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
