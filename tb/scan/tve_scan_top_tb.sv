// ============================================================================
// tve_scan_top_tb.sv  Scan shift through the top and slice netlists
// ============================================================================

`timescale 1ns / 1ps

module tve_scan_top_tb;

    localparam real SHIFT_PERIOD = 10.0;

    logic       core_clk = 1'b0;
    logic       ring_clk = 1'b0;
    logic [5:0] scan_in;
    logic [5:0] scan_out;
    logic [5:0] done;
    int         errors [6];

    // Both clocks shift at 100 MHz, the ring clock a quarter period later.
    always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
    initial begin
        #(SHIFT_PERIOD / 4);
        forever #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;
    end

    tve_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .req_valid      (1'b0),
        .req_ready      (),
        .req_data       (192'd0),
        .verdict_valid  (),
        .verdict_ready  (1'b0),
        .verdict_data   (),
        .ring_in_valid  (1'b0),
        .ring_in_data   (16'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .scan_en        (1'b1),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Chains 0 to 4 on the core clock, 5 on the ring clock
    for (genvar index = 0; index < 6; index++) begin : g_chain
        tve_scan_chain_check #(.INDEX(index)) u_chain (
            .clock    (index == 5 ? ring_clk : core_clk),
            .scan_out (scan_out[index]),
            .scan_in  (scan_in[index]),
            .done     (done[index]),
            .errors   (errors[index])
        );
    end

    // Verdict
    initial begin
        int failed;
        fork
            wait (&done);
            #(SHIFT_PERIOD * 100000);
        join_any
        #(SHIFT_PERIOD);
        failed = 0;
        if (!(&done)) begin
            $display("SCAN chains not finished: %b", ~done);
            failed = 1;
        end
        if (errors[0] || errors[1] || errors[2] || errors[3] || errors[4] || errors[5]) begin
            failed = 1;
        end
        if (g_chain[0].u_chain.early_known || g_chain[1].u_chain.early_known ||
            g_chain[2].u_chain.early_known || g_chain[3].u_chain.early_known ||
            g_chain[4].u_chain.early_known || g_chain[5].u_chain.early_known) begin
            failed = 1;
        end
        if (failed) begin
            $error("SCAN FAIL");
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
