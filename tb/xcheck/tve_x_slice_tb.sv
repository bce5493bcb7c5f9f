// ============================================================================
// tve_x_slice_tb.sv  Unknown control outputs of the slice after reset
// ============================================================================

`timescale 1ps / 1ps

module tve_x_slice_tb;

    localparam int CORE_HALF      = 340;
    localparam int CORE_RESET     = 64;
    localparam int CHECKED_CYCLES = 1000;

    logic core_clk   = 1'b0;
    logic core_rst_n = 1'b0;
    logic checking   = 1'b0;
    wire  dispatch_credit;
    wire  return_valid;
    wire  config_key_ready;
    wire  config_close;
    int   unknown = 0;

    always #(CORE_HALF) core_clk = ~core_clk;

    // Inputs idle and known, state unknown
    tve_slice dut (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .dispatch_valid       (1'b0),
        .dispatch_beat        (46'd0),
        .dispatch_credit      (dispatch_credit),
        .return_valid         (return_valid),
        .return_kind          (),
        .return_beat          (),
        .return_credit        (1'b0),
        .config_key_valid     (1'b0),
        .config_key_ready     (config_key_ready),
        .config_key_commit    (1'b0),
        .config_key_domain    (7'd0),
        .config_key_round     (5'd0),
        .config_key_data      (32'd0),
        .config_epoch_valid   (1'b0),
        .config_epoch_domain  (7'd0),
        .config_epoch_value   (12'd0),
        .config_epoch_ceiling (3'd0),
        .config_close         (config_close),
        .scan_en              (1'b0),
        .scan_mode            (1'b0),
        .scan_in              (1'b0),
        .scan_out             ()
    );

    // Reset from time zero for its minimum length
    initial begin
        repeat (CORE_RESET) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
    end

    // Checks
    always @(negedge core_clk) begin
        if (checking && $isunknown({dispatch_credit, return_valid, config_key_ready, config_close})) begin
            if (unknown < 5) begin
                $display("X at %0t ps: dispatch_credit %b return_valid %b config_key_ready %b config_close %b",
                         $time, dispatch_credit, return_valid, config_key_ready, config_close);
            end
            unknown <= unknown + 1;
        end
    end

    // Verdict
    // The RTL's assertions are off until the resets end, because before the
    // synchronised reset arrives they see the unknown start state.
    initial begin
        $assertoff(0, dut);
        wait (core_rst_n);
        $asserton(0, dut);
        checking = 1'b1;
        repeat (CHECKED_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        checking = 1'b0;
        $display("X slice: %0d samples unknown over %0d core cycles after reset", unknown, CHECKED_CYCLES);
        if (unknown) begin
            $error("X FAIL tve_slice");
        end else begin
            $display("X PASS tve_slice");
        end
        $finish;
    end

endmodule
