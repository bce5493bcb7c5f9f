// ============================================================================
// tve_x_top_tb.sv  Unknown control outputs of the top after reset
// ============================================================================

`timescale 1ps / 1ps

module tve_x_top_tb;

    localparam int CORE_HALF     = 340;
    localparam int RING_HALF     = 2500;
    localparam int CORE_RESET    = 64;
    localparam int RING_RESET    = 16;
    localparam int CHECKED_CYCLES = 1000;

    logic core_clk   = 1'b0;
    logic ring_clk   = 1'b0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic checking   = 1'b0;
    wire  req_ready;
    wire  verdict_valid;
    wire  ring_out_valid;
    int   unknown_core = 0;
    int   unknown_ring = 0;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(RING_HALF) ring_clk = ~ring_clk;

    // Inputs idle and known, state unknown
    tve_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .req_valid      (1'b0),
        .req_ready      (req_ready),
        .req_data       (192'd0),
        .verdict_valid  (verdict_valid),
        .verdict_ready  (1'b1),
        .verdict_data   (),
        .ring_in_valid  (1'b0),
        .ring_in_data   (16'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (6'd0),
        .scan_out       ()
    );

    // Both resets from time zero, each released after its minimum length
    initial begin
        repeat (CORE_RESET) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
    end
    initial begin
        repeat (RING_RESET) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
    end

    // Checks
    always @(negedge core_clk) begin
        if (checking && ($isunknown(req_ready) || $isunknown(verdict_valid))) begin
            if (unknown_core < 5) begin
                $display("X at %0t ps: req_ready %b verdict_valid %b", $time, req_ready, verdict_valid);
            end
            unknown_core <= unknown_core + 1;
        end
    end
    always @(negedge ring_clk) begin
        if (checking && $isunknown(ring_out_valid)) begin
            if (unknown_ring < 5) begin
                $display("X at %0t ps: ring_out_valid %b", $time, ring_out_valid);
            end
            unknown_ring <= unknown_ring + 1;
        end
    end

    // Verdict
    // The RTL's assertions are off until the resets end, because before the
    // synchronised reset arrives they see the unknown start state.
    initial begin
        $assertoff(0, dut);
        wait (core_rst_n && ring_rst_n);
        $asserton(0, dut);
        checking = 1'b1;
        repeat (CHECKED_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        checking = 1'b0;
        $display("X top: %0d core and %0d ring samples unknown over %0d core cycles after reset",
                 unknown_core, unknown_ring, CHECKED_CYCLES);
        if (unknown_core || unknown_ring) begin
            $error("X FAIL tve_top");
        end else begin
            $display("X PASS tve_top");
        end
        $finish;
    end

endmodule
