// ============================================================================
// tve_scan_slice_tb.sv  Scan shift through the slice netlist
// ============================================================================

`timescale 1ns / 1ps

module tve_scan_slice_tb;

    localparam real SHIFT_PERIOD = 10.0;

    logic core_clk = 1'b0;
    logic scan_in;
    logic scan_out;
    logic done;
    int   errors;

    always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

    tve_slice dut (
        .core_clk             (core_clk),
        .core_rst_n           (1'b1),
        .dispatch_valid       (1'b0),
        .dispatch_beat        (46'd0),
        .dispatch_credit      (),
        .return_valid         (),
        .return_kind          (),
        .return_beat          (),
        .return_credit        (1'b0),
        .config_key_valid     (1'b0),
        .config_key_ready     (),
        .config_key_commit    (1'b0),
        .config_key_domain    (7'd0),
        .config_key_round     (5'd0),
        .config_key_data      (32'd0),
        .config_epoch_valid   (1'b0),
        .config_epoch_domain  (7'd0),
        .config_epoch_value   (12'd0),
        .config_epoch_ceiling (3'd0),
        .config_close         (),
        .scan_en              (1'b1),
        .scan_mode            (1'b1),
        .scan_in              (scan_in),
        .scan_out             (scan_out)
    );

    tve_scan_chain_check #(.INDEX(0)) u_chain0 (
        .clock    (core_clk),
        .scan_out (scan_out),
        .scan_in  (scan_in),
        .done     (done),
        .errors   (errors)
    );

    // Verdict
    initial begin
        fork
            wait (done);
            #(SHIFT_PERIOD * 100000);
        join_any
        #(SHIFT_PERIOD);
        if (!done) begin
            $error("SCAN FAIL: chain 0 did not finish");
        end else if (errors != 0 || u_chain0.early_known != 0) begin
            $error("SCAN FAIL: chain 0");
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
