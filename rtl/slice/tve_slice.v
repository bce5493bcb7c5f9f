// ============================================================================
// tve_slice.v  Token validation slice with its SM4 round ring
// ============================================================================

module tve_slice #(
    parameter STAGES = 16
) (
    input  wire        core_clk,
    input  wire        core_rst_n,

    input  wire        dispatch_valid,
    input  wire [45:0] dispatch_beat,
    output wire        dispatch_credit,

    output wire        return_valid,
    output wire        return_kind,
    output wire [45:0] return_beat,
    input  wire        return_credit,

    input  wire        config_key_valid,
    output wire        config_key_ready,
    input  wire        config_key_commit,
    input  wire [6:0]  config_key_domain,
    input  wire [4:0]  config_key_round,
    input  wire [31:0] config_key_data,
    input  wire        config_epoch_valid,
    input  wire [6:0]  config_epoch_domain,
    input  wire [11:0] config_epoch_value,
    input  wire [2:0]  config_epoch_ceiling,
    output wire        config_close,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire        scan_in,
    output wire        scan_out
);

    localparam SLOTS          = 2 * STAGES;
    localparam SPARE_GROUPS   = 48;
    localparam VERDICT_SPARES = 4;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // reset_next is the value that reset takes at the next edge. It clears
    // config_key_ready at that edge, so ready is never high while reset is.
    reg  reset;
    wire reset_next;

    assign reset_next = ~core_rst_n;

    always @(posedge core_clk) begin
        reset <= reset_next;
    end

    // Chains are stitched after placement.
    wire unused_scan_in;

    assign scan_out       = 1'b0;
    assign unused_scan_in = scan_in;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // Dispatch beats are registered in the link receiver and key commands
    // in the config port, beside their handshakes.
    reg        epoch_valid;
    reg [6:0]  epoch_domain;
    reg [11:0] epoch_value;
    reg [2:0]  epoch_ceiling;
    reg        replay_credit;

    always @(posedge core_clk) begin
        if (reset) begin
            epoch_valid   <= 1'b0;
            replay_credit <= 1'b0;
        end else begin
            epoch_valid   <= config_epoch_valid;
            replay_credit <= return_credit;
        end
    end

    always @(posedge core_clk) begin
        epoch_domain  <= config_epoch_domain;
        epoch_value   <= config_epoch_value;
        epoch_ceiling <= config_epoch_ceiling;
    end

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    wire              window_open;
    wire [6:0]        window_domain;

    wire [STAGES-1:0] write_request;
    wire [STAGES-1:0] write_accept;
    wire [7:0]        write_address;
    wire [31:0]       write_data;
    wire              skip_inject;
    wire              commit_apply;
    wire [6:0]        commit_domain;

    wire              head_valid;
    wire [6:0]        head_domain;
    wire [11:0]       head_epoch;
    wire [2:0]        head_rights;
    wire              inject;
    wire [4:0]        slot;
    wire              wrap_free;
    wire              replay_ready;
    wire              replay_start;
    wire              finish;

    wire [3:0]        table_write;
    wire [4:0]        table_index0;
    wire [4:0]        table_index1;
    wire [4:0]        table_index2;
    wire [4:0]        table_index3;
    wire [38:0]       table_data0;
    wire [45:0]       table_data1;
    wire [45:0]       table_data2;
    wire [45:0]       table_data3;
    wire [176:0]      entry;

    wire              verdict_valid;
    wire [7:0]        verdict_hold;
    wire [7:0]        verdict_code;

    // Per-stage ring signals, stage k in slice k of each vector
    wire [STAGES-1:0]     enter_valid;
    wire [STAGES-1:0]     enter_stale;
    wire [2*STAGES-1:0]   enter_pass;
    wire [7*STAGES-1:0]   enter_domain;
    wire [128*STAGES-1:0] enter_state;
    wire [STAGES-1:0]     read_request;
    wire [STAGES-1:0]     read_half;
    wire [7*STAGES-1:0]   read_domain;
    wire [128*STAGES-1:0] key_state;
    wire [128*STAGES-1:0] key_state_selected;
    wire [STAGES-1:0]     exit_valid;
    wire [STAGES-1:0]     exit_stale;
    wire [2*STAGES-1:0]   exit_pass;
    wire [7*STAGES-1:0]   exit_domain;
    wire [128*STAGES-1:0] exit_state;

    // ------------------------------------------------------------------------
    // Link receiver and inject buffer
    // ------------------------------------------------------------------------

    tve_link_receiver #(
        .INJECT_DEPTH (6)
    ) u_link_receiver (
        .clk             (core_clk),
        .reset           (reset),
        .dispatch_valid  (dispatch_valid),
        .dispatch_beat   (dispatch_beat),
        .dispatch_credit (dispatch_credit),
        .head_valid      (head_valid),
        .head_domain     (head_domain),
        .head_epoch      (head_epoch),
        .head_rights     (head_rights),
        .inject          (inject),
        .inject_slot     (slot),
        .table_write     (table_write),
        .table_index0    (table_index0),
        .table_index1    (table_index1),
        .table_index2    (table_index2),
        .table_index3    (table_index3),
        .table_data0     (table_data0),
        .table_data1     (table_data1),
        .table_data2     (table_data2),
        .table_data3     (table_data3)
    );

    // ------------------------------------------------------------------------
    // Side table
    // ------------------------------------------------------------------------

    tve_side_table #(
        .SLOTS (SLOTS)
    ) u_side_table (
        .clk          (core_clk),
        .test_enable  (scan_mode),
        .write_enable (table_write),
        .write_index0 (table_index0),
        .write_index1 (table_index1),
        .write_index2 (table_index2),
        .write_index3 (table_index3),
        .write_data0  (table_data0),
        .write_data1  (table_data1),
        .write_data2  (table_data2),
        .write_data3  (table_data3),
        .read_enable  (exit_valid[STAGES-1]),
        .read_index   (slot),
        .read_entry   (entry)
    );

    // ------------------------------------------------------------------------
    // Wrap and inject
    // ------------------------------------------------------------------------

    tve_wrap_inject u_wrap_inject (
        .clk                (core_clk),
        .reset              (reset),
        .window_open        (window_open),
        .window_domain      (window_domain),
        .wrap_valid         (exit_valid[STAGES-1]),
        .wrap_stale         (exit_stale[STAGES-1]),
        .wrap_pass          (exit_pass[2*STAGES-1 -: 2]),
        .wrap_domain        (exit_domain[7*STAGES-1 -: 7]),
        .head_valid         (head_valid),
        .head_domain        (head_domain),
        .head_epoch         (head_epoch),
        .head_rights        (head_rights),
        .inject             (inject),
        .slot               (slot),
        .skip_inject        (skip_inject),
        .wrap_free          (wrap_free),
        .replay_ready       (replay_ready),
        .replay_start       (replay_start),
        .finish             (finish),
        .enter_valid        (enter_valid[0]),
        .enter_stale        (enter_stale[0]),
        .enter_pass         (enter_pass[1:0]),
        .enter_domain       (enter_domain[6:0]),
        .read_request       (read_request[0]),
        .read_half          (read_half[0]),
        .read_domain        (read_domain[6:0]),
        .key_state          (key_state[127:0]),
        .entry_epoch        (entry[168:157]),
        .entry_rights       (entry[156:154]),
        .entry_region_page  (entry[119:84]),
        .entry_region_pages (entry[83:64]),
        .key_state_selected (key_state_selected[127:0])
    );

    assign enter_state[127:0] = exit_state[128*STAGES-1 -: 128];

    // ------------------------------------------------------------------------
    // Round stages
    // ------------------------------------------------------------------------

    // Stage k reads its key with the address of the token now in the second
    // cycle of stage k-1. Only stage 0 selects a new block in its key cycle.
    genvar stage;
    generate
        for (stage = 1; stage < STAGES; stage = stage + 1) begin : u_link
            assign enter_valid[stage]            = exit_valid[stage-1];
            assign enter_stale[stage]            = exit_stale[stage-1];
            assign enter_pass[2*stage +: 2]      = exit_pass[2*(stage-1) +: 2];
            assign enter_domain[7*stage +: 7]    = exit_domain[7*(stage-1) +: 7];
            assign enter_state[128*stage +: 128] = exit_state[128*(stage-1) +: 128];

            assign read_request[stage]          = exit_valid[stage-1] & ~exit_stale[stage-1];
            assign read_half[stage]             = exit_pass[2*(stage-1)];
            assign read_domain[7*stage +: 7]    = exit_domain[7*(stage-1) +: 7];

            assign key_state_selected[128*stage +: 128] = key_state[128*stage +: 128];
        end

        for (stage = 0; stage < STAGES; stage = stage + 1) begin : u_stage
            tve_round_stage u_round (
                .clk                (core_clk),
                .reset              (reset),
                .window_open        (window_open),
                .window_domain      (window_domain),
                .enter_valid        (enter_valid[stage]),
                .enter_stale        (enter_stale[stage]),
                .enter_pass         (enter_pass[2*stage +: 2]),
                .enter_domain       (enter_domain[7*stage +: 7]),
                .enter_state        (enter_state[128*stage +: 128]),
                .read_request       (read_request[stage]),
                .read_half          (read_half[stage]),
                .read_domain        (read_domain[7*stage +: 7]),
                .write_request      (write_request[stage]),
                .write_address      (write_address),
                .write_data         (write_data),
                .write_accept       (write_accept[stage]),
                .key_state          (key_state[128*stage +: 128]),
                .key_state_selected (key_state_selected[128*stage +: 128]),
                .exit_valid         (exit_valid[stage]),
                .exit_stale         (exit_stale[stage]),
                .exit_pass          (exit_pass[2*stage +: 2]),
                .exit_domain        (exit_domain[7*stage +: 7]),
                .exit_state         (exit_state[128*stage +: 128])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Config port
    // ------------------------------------------------------------------------

    tve_config_port #(
        .STAGES      (STAGES),
        .QUEUE_DEPTH (4)
    ) u_config_port (
        .clk           (core_clk),
        .reset         (reset),
        .reset_next    (reset_next),
        .key_valid     (config_key_valid),
        .key_ready     (config_key_ready),
        .key_commit    (config_key_commit),
        .key_domain    (config_key_domain),
        .key_round     (config_key_round),
        .key_data      (config_key_data),
        .window_open   (window_open),
        .window_domain (window_domain),
        .write_request (write_request),
        .write_address (write_address),
        .write_data    (write_data),
        .write_accept  (write_accept),
        .wrap_free     (wrap_free),
        .skip_inject   (skip_inject),
        .commit_apply  (commit_apply),
        .commit_domain (commit_domain),
        .config_close  (config_close)
    );

    // ------------------------------------------------------------------------
    // Verdict unit
    // ------------------------------------------------------------------------

    // The last word of the state after pass 4 is the top word of the
    // reversed output, which is the computed tag. It waits in stage 0's key
    // register for one cycle, whatever enters that slot.
    tve_verdict_unit u_verdict_unit (
        .clk           (core_clk),
        .reset         (reset),
        .finish        (finish),
        .finish_domain (exit_domain[7*STAGES-1 -: 7]),
        .entry         (entry),
        .computed_tag  (key_state[31:0]),
        .epoch_valid   (epoch_valid),
        .epoch_domain  (epoch_domain),
        .epoch_value   (epoch_value),
        .epoch_ceiling (epoch_ceiling),
        .commit_apply  (commit_apply),
        .commit_domain (commit_domain),
        .verdict_valid (verdict_valid),
        .verdict_hold  (verdict_hold),
        .verdict_code  (verdict_code)
    );

    // ------------------------------------------------------------------------
    // Return link
    // ------------------------------------------------------------------------

    tve_return_sender u_return_link (
        .clk           (core_clk),
        .reset         (reset),
        .verdict_valid (verdict_valid),
        .verdict_hold  (verdict_hold),
        .verdict_code  (verdict_code),
        .replay_start  (replay_start),
        .replay_domain (exit_domain[7*STAGES-1 -: 7]),
        .entry         (entry),
        .replay_ready  (replay_ready),
        .return_credit (replay_credit),
        .return_valid  (return_valid),
        .return_kind   (return_kind),
        .return_beat   (return_beat)
    );

    // ------------------------------------------------------------------------
    // Spare cells
    // ------------------------------------------------------------------------

    genvar group;
    generate
        for (group = 0; group < SPARE_GROUPS; group = group + 1) begin : u_spare
            tve_spare_group u_group (
                .clk     (core_clk),
                .scan_en (scan_en)
            );
        end

        // Placed beside the verdict unit for the zero-length write check
        for (group = 0; group < VERDICT_SPARES; group = group + 1) begin : u_spare_verdict
            tve_spare_group u_group (
                .clk     (core_clk),
                .scan_en (scan_en)
            );
        end
    endgenerate

endmodule
