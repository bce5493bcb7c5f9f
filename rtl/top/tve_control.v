// ============================================================================
// tve_control.v  Resets, register ring stop and register block
// ============================================================================

module tve_control (
    input  wire        core_clk,
    input  wire        ring_clk,
    input  wire        core_rst_n,
    input  wire        ring_rst_n,
    input  wire        scan_mode,
    output wire        core_reset,
    output wire        core_reset_next,

    // register ring
    input  wire        ring_in_valid,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [15:0] ring_out_data,

    // key writes and commits
    output wire        key_valid,
    input  wire        key_ready,
    output wire        key_commit,
    output wire [6:0]  key_domain,
    output wire [4:0]  key_round,
    output wire [31:0] key_data,

    // epoch writes
    output wire        epoch_valid,
    output wire [6:0]  epoch_domain,
    output wire [11:0] epoch_value,
    output wire [2:0]  epoch_ceiling,

    // rekey window
    input  wire [3:0]  slice_close,
    output wire        window_open,
    output wire [6:0]  window_domain,

    input  wire        verdict_accepted
);

    wire        ring_reset;
    wire        ring_reset_next_unused;
    wire        core_run;
    wire        core_clear;
    wire        ring_run;
    wire        ring_clear;

    wire        ring_command_valid;
    wire        ring_command_ready;
    wire [40:0] ring_command_data;
    wire        core_command_valid;
    wire        core_command_ready;
    wire [40:0] core_command_data;

    wire        core_response_valid;
    wire        core_response_ready;
    wire [34:0] core_response_data;
    wire        ring_response_valid;
    wire        ring_response_ready;
    wire [34:0] ring_response_data;

    // Both synchronisers are plain flops on the scan chains, so test mode
    // needs no bypass here.
    wire        scan_mode_unused;
    assign scan_mode_unused = scan_mode;

    // ------------------------------------------------------------------------
    // Reset synchronisers
    // ------------------------------------------------------------------------

    tve_reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .reset_n_pin (core_rst_n),
        .reset       (core_reset),
        .reset_next  (core_reset_next)
    );

    tve_reset_sync u_ring_reset_sync (
        .clk         (ring_clk),
        .reset_n_pin (ring_rst_n),
        .reset       (ring_reset),
        .reset_next  (ring_reset_next_unused)
    );

    // ------------------------------------------------------------------------
    // Crossing handshake
    // ------------------------------------------------------------------------

    tve_reset_handshake u_handshake (
        .core_clk   (core_clk),
        .core_reset (core_reset),
        .core_run   (core_run),
        .core_clear (core_clear),
        .ring_clk   (ring_clk),
        .ring_reset (ring_reset),
        .ring_run   (ring_run),
        .ring_clear (ring_clear)
    );

    // ------------------------------------------------------------------------
    // Ring stop
    // ------------------------------------------------------------------------

    tve_ring_stop u_ring_stop (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .core_ready     (ring_run),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .command_valid  (ring_command_valid),
        .command_ready  (ring_command_ready),
        .command_data   (ring_command_data),
        .response_valid (ring_response_valid),
        .response_ready (ring_response_ready),
        .response_data  (ring_response_data)
    );

    // ------------------------------------------------------------------------
    // Crossing FIFOs
    // ------------------------------------------------------------------------

    tve_async_fifo #(.WIDTH(41), .ADDRESS_BITS(2)) u_command_fifo (
        .write_clk    (ring_clk),
        .write_clear  (ring_clear),
        .write_enable (ring_run),
        .write_valid  (ring_command_valid),
        .write_ready  (ring_command_ready),
        .write_data   (ring_command_data),
        .read_clk     (core_clk),
        .read_clear   (core_clear),
        .read_enable  (core_run),
        .read_valid   (core_command_valid),
        .read_ready   (core_command_ready),
        .read_data    (core_command_data)
    );

    tve_async_fifo #(.WIDTH(35), .ADDRESS_BITS(2)) u_response_fifo (
        .write_clk    (core_clk),
        .write_clear  (core_clear),
        .write_enable (core_run),
        .write_valid  (core_response_valid),
        .write_ready  (core_response_ready),
        .write_data   (core_response_data),
        .read_clk     (ring_clk),
        .read_clear   (ring_clear),
        .read_enable  (ring_run),
        .read_valid   (ring_response_valid),
        .read_ready   (ring_response_ready),
        .read_data    (ring_response_data)
    );

    // ------------------------------------------------------------------------
    // Register block
    // ------------------------------------------------------------------------

    tve_reg_block u_reg_block (
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .core_run         (core_run),
        .command_valid    (core_command_valid),
        .command_ready    (core_command_ready),
        .command_data     (core_command_data),
        .response_valid   (core_response_valid),
        .response_ready   (core_response_ready),
        .response_data    (core_response_data),
        .key_valid        (key_valid),
        .key_ready        (key_ready),
        .key_commit       (key_commit),
        .key_domain       (key_domain),
        .key_round        (key_round),
        .key_data         (key_data),
        .epoch_valid      (epoch_valid),
        .epoch_domain     (epoch_domain),
        .epoch_value      (epoch_value),
        .epoch_ceiling    (epoch_ceiling),
        .slice_close      (slice_close),
        .window_open      (window_open),
        .window_domain    (window_domain),
        .verdict_accepted (verdict_accepted)
    );

endmodule
