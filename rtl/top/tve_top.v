// ============================================================================
// tve_top.v  Token validation engine top level
// ============================================================================

module tve_top (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    // requests, west
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [191:0] req_data,

    // verdicts, east
    output wire         verdict_valid,
    input  wire         verdict_ready,
    output wire [199:0] verdict_data,

    // register ring, north
    input  wire         ring_in_valid,
    input  wire [15:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [15:0]  ring_out_data,

    // scan
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [5:0]   scan_in,
    output wire [5:0]   scan_out
);

    wire core_reset;
    wire core_reset_next;
    reg  datapath_reset;

    // The datapath takes a copy of the core reset one cycle later, which
    // keeps the synchroniser's fan-out small. Port handshakes are gated by
    // local copies of core_reset, flops fed from core_reset_next, so nothing
    // is accepted or offered from the edge at which reset asserts.
    always @(posedge core_clk) begin
        datapath_reset <= core_reset;
    end

    // ------------------------------------------------------------------------
    // Control: resets, ring stop, register block
    // ------------------------------------------------------------------------

    wire        key_valid;
    wire        key_ready;
    wire        key_commit;
    wire [6:0]  key_domain;
    wire [4:0]  key_round;
    wire [31:0] key_data;
    wire        epoch_valid;
    wire [6:0]  epoch_domain;
    wire [11:0] epoch_value;
    wire [2:0]  epoch_ceiling;
    wire [3:0]  slice_close;
    wire        window_open;
    wire [6:0]  window_domain;
    wire        verdict_accepted;

    tve_control u_control (
        .core_clk         (core_clk),
        .ring_clk         (ring_clk),
        .core_rst_n       (core_rst_n),
        .ring_rst_n       (ring_rst_n),
        .scan_mode        (scan_mode),
        .core_reset       (core_reset),
        .core_reset_next  (core_reset_next),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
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

    // ------------------------------------------------------------------------
    // Configuration pipeline
    // ------------------------------------------------------------------------

    wire [3:0]  config_key_valid;
    wire [3:0]  config_key_ready;
    wire [3:0]   part_key_commit;
    wire [27:0]  part_key_domain;
    wire [19:0]  part_key_round;
    wire [127:0] part_key_data;
    wire [3:0]   part_epoch_valid;
    wire [27:0]  part_epoch_domain;
    wire [47:0]  part_epoch_value;
    wire [11:0]  part_epoch_ceiling;
    wire        bump_valid;
    wire [6:0]  bump_domain;
    wire [3:0]  config_close;
    wire        east_bump_valid;
    wire [6:0]  east_bump_domain;

    tve_config_pipe u_config_pipe (
        .clk                 (core_clk),
        .reset               (core_reset),
        .key_valid           (key_valid),
        .key_ready           (key_ready),
        .key_commit          (key_commit),
        .key_domain          (key_domain),
        .key_round           (key_round),
        .key_data            (key_data),
        .epoch_valid         (epoch_valid),
        .epoch_domain        (epoch_domain),
        .epoch_value         (epoch_value),
        .epoch_ceiling       (epoch_ceiling),
        .slice_close         (slice_close),
        .slice_key_valid     (config_key_valid),
        .slice_key_ready     (config_key_ready),
        .slice_key_commit    (part_key_commit),
        .slice_key_domain    (part_key_domain),
        .slice_key_round     (part_key_round),
        .slice_key_data      (part_key_data),
        .slice_epoch_valid   (part_epoch_valid),
        .slice_epoch_domain  (part_epoch_domain),
        .slice_epoch_value   (part_epoch_value),
        .slice_epoch_ceiling (part_epoch_ceiling),
        .slice_close_in      (config_close),
        .match_epoch_valid   (bump_valid),
        .match_epoch_domain  (bump_domain),
        .east_epoch_valid    (east_bump_valid),
        .east_epoch_domain   (east_bump_domain)
    );

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------

    wire         queue_valid;
    wire [183:0] queue_token_held;
    wire         queue_blocked;
    wire         queue_pop;
    wire         alloc_valid;
    wire [7:0]   alloc_index;
    wire [15:0]  alloc_row;
    wire [15:0]  alloc_column;
    wire [191:0] alloc_request;
    wire         alloc_killed;
    wire [8:0]   allocation_pointer;
    reg          release_done;

    tve_ingress u_ingress (
        .clk                (core_clk),
        .reset              (datapath_reset),
        .reset_next         (core_reset_next),
        .req_valid          (req_valid),
        .req_ready          (req_ready),
        .req_data           (req_data),
        .queue_valid        (queue_valid),
        .queue_token_held   (queue_token_held),
        .queue_blocked      (queue_blocked),
        .queue_pop          (queue_pop),
        .alloc_valid        (alloc_valid),
        .alloc_index        (alloc_index),
        .alloc_row          (alloc_row),
        .alloc_column       (alloc_column),
        .alloc_request      (alloc_request),
        .alloc_killed       (alloc_killed),
        .window_open        (window_open),
        .window_domain      (window_domain),
        .bump_valid         (bump_valid),
        .bump_domain        (bump_domain),
        .release_done       (release_done),
        .allocation_pointer (allocation_pointer)
    );

    // hold index freed at the port, carried back west
    always @(posedge core_clk) begin
        if (datapath_reset) begin
            release_done <= 1'b0;
        end else begin
            release_done <= verdict_accepted;
        end
    end

    // ------------------------------------------------------------------------
    // Distributor
    // ------------------------------------------------------------------------

    wire         replay_valid;
    wire [183:0] replay_token_held;
    wire         replay_blocked;
    wire         replay_pop;
    wire         park_valid;
    wire         park_ready;
    wire [3:0]   credit_return;
    wire [3:0]   beat_valid;
    wire [183:0] beat_data;

    tve_distributor u_distributor (
        .clk               (core_clk),
        .reset             (datapath_reset),
        .queue_valid       (queue_valid),
        .queue_token_held  (queue_token_held),
        .queue_blocked     (queue_blocked),
        .queue_pop         (queue_pop),
        .replay_valid      (replay_valid),
        .replay_token_held (replay_token_held),
        .replay_blocked    (replay_blocked),
        .replay_pop        (replay_pop),
        .park_valid        (park_valid),
        .park_ready        (park_ready),
        .credit_return     (credit_return),
        .beat_valid        (beat_valid),
        .beat_data         (beat_data)
    );

    // ------------------------------------------------------------------------
    // Slices with their dispatch and return links
    // ------------------------------------------------------------------------

    wire [3:0]   replay_credit;
    wire [3:0]   dispatch_valid;
    wire [183:0] dispatch_beat;
    wire [3:0]   dispatch_credit;
    wire [3:0]   return_credit;
    wire [3:0]   return_valid;
    wire [3:0]   return_kind;
    wire [183:0] return_beat;
    wire [511:0] verdict_beat_row;
    wire [511:0] verdict_beat_column;
    wire [31:0]  verdict_beat_code;
    wire [3:0]   staged_valid;
    wire [735:0] staged_token_held;
    wire [3:0]   staged_pop;
    wire [3:0]   slice_scan_unused;

    // Slices 2 and 3 sit further east of the distributor and get a second
    // register stage on their dispatch link.
    tve_dispatch_link #(.DEPTH(1)) u_link0 (
        .clk             (core_clk),
        .reset           (datapath_reset),
        .beat_valid      (beat_valid[0]),
        .beat_data       (beat_data[45:0]),
        .credit_return   (credit_return[0]),
        .replay_credit   (replay_credit[0]),
        .dispatch_valid  (dispatch_valid[0]),
        .dispatch_beat   (dispatch_beat[45:0]),
        .dispatch_credit (dispatch_credit[0]),
        .return_credit   (return_credit[0])
    );

    tve_dispatch_link #(.DEPTH(1)) u_link1 (
        .clk             (core_clk),
        .reset           (datapath_reset),
        .beat_valid      (beat_valid[1]),
        .beat_data       (beat_data[91:46]),
        .credit_return   (credit_return[1]),
        .replay_credit   (replay_credit[1]),
        .dispatch_valid  (dispatch_valid[1]),
        .dispatch_beat   (dispatch_beat[91:46]),
        .dispatch_credit (dispatch_credit[1]),
        .return_credit   (return_credit[1])
    );

    tve_dispatch_link #(.DEPTH(2)) u_link2 (
        .clk             (core_clk),
        .reset           (datapath_reset),
        .beat_valid      (beat_valid[2]),
        .beat_data       (beat_data[137:92]),
        .credit_return   (credit_return[2]),
        .replay_credit   (replay_credit[2]),
        .dispatch_valid  (dispatch_valid[2]),
        .dispatch_beat   (dispatch_beat[137:92]),
        .dispatch_credit (dispatch_credit[2]),
        .return_credit   (return_credit[2])
    );

    tve_dispatch_link #(.DEPTH(2)) u_link3 (
        .clk             (core_clk),
        .reset           (datapath_reset),
        .beat_valid      (beat_valid[3]),
        .beat_data       (beat_data[183:138]),
        .credit_return   (credit_return[3]),
        .replay_credit   (replay_credit[3]),
        .dispatch_valid  (dispatch_valid[3]),
        .dispatch_beat   (dispatch_beat[183:138]),
        .dispatch_credit (dispatch_credit[3]),
        .return_credit   (return_credit[3])
    );

    tve_slice u_slice0 (
        .core_clk             (core_clk),
        .core_rst_n           (~core_reset),
        .dispatch_valid       (dispatch_valid[0]),
        .dispatch_beat        (dispatch_beat[45:0]),
        .dispatch_credit      (dispatch_credit[0]),
        .return_valid         (return_valid[0]),
        .return_kind          (return_kind[0]),
        .return_beat          (return_beat[45:0]),
        .return_credit        (return_credit[0]),
        .config_key_valid     (config_key_valid[0]),
        .config_key_ready     (config_key_ready[0]),
        .config_key_commit    (part_key_commit[0]),
        .config_key_domain    (part_key_domain[6:0]),
        .config_key_round     (part_key_round[4:0]),
        .config_key_data      (part_key_data[31:0]),
        .config_epoch_valid   (part_epoch_valid[0]),
        .config_epoch_domain  (part_epoch_domain[6:0]),
        .config_epoch_value   (part_epoch_value[11:0]),
        .config_epoch_ceiling (part_epoch_ceiling[2:0]),
        .config_close         (config_close[0]),
        .scan_en              (scan_en),
        .scan_mode            (scan_mode),
        .scan_in              (scan_in[0]),
        .scan_out             (slice_scan_unused[0])
    );

    tve_slice u_slice1 (
        .core_clk             (core_clk),
        .core_rst_n           (~core_reset),
        .dispatch_valid       (dispatch_valid[1]),
        .dispatch_beat        (dispatch_beat[91:46]),
        .dispatch_credit      (dispatch_credit[1]),
        .return_valid         (return_valid[1]),
        .return_kind          (return_kind[1]),
        .return_beat          (return_beat[91:46]),
        .return_credit        (return_credit[1]),
        .config_key_valid     (config_key_valid[1]),
        .config_key_ready     (config_key_ready[1]),
        .config_key_commit    (part_key_commit[1]),
        .config_key_domain    (part_key_domain[13:7]),
        .config_key_round     (part_key_round[9:5]),
        .config_key_data      (part_key_data[63:32]),
        .config_epoch_valid   (part_epoch_valid[1]),
        .config_epoch_domain  (part_epoch_domain[13:7]),
        .config_epoch_value   (part_epoch_value[23:12]),
        .config_epoch_ceiling (part_epoch_ceiling[5:3]),
        .config_close         (config_close[1]),
        .scan_en              (scan_en),
        .scan_mode            (scan_mode),
        .scan_in              (scan_in[1]),
        .scan_out             (slice_scan_unused[1])
    );

    tve_slice u_slice2 (
        .core_clk             (core_clk),
        .core_rst_n           (~core_reset),
        .dispatch_valid       (dispatch_valid[2]),
        .dispatch_beat        (dispatch_beat[137:92]),
        .dispatch_credit      (dispatch_credit[2]),
        .return_valid         (return_valid[2]),
        .return_kind          (return_kind[2]),
        .return_beat          (return_beat[137:92]),
        .return_credit        (return_credit[2]),
        .config_key_valid     (config_key_valid[2]),
        .config_key_ready     (config_key_ready[2]),
        .config_key_commit    (part_key_commit[2]),
        .config_key_domain    (part_key_domain[20:14]),
        .config_key_round     (part_key_round[14:10]),
        .config_key_data      (part_key_data[95:64]),
        .config_epoch_valid   (part_epoch_valid[2]),
        .config_epoch_domain  (part_epoch_domain[20:14]),
        .config_epoch_value   (part_epoch_value[35:24]),
        .config_epoch_ceiling (part_epoch_ceiling[8:6]),
        .config_close         (config_close[2]),
        .scan_en              (scan_en),
        .scan_mode            (scan_mode),
        .scan_in              (scan_in[2]),
        .scan_out             (slice_scan_unused[2])
    );

    tve_slice u_slice3 (
        .core_clk             (core_clk),
        .core_rst_n           (~core_reset),
        .dispatch_valid       (dispatch_valid[3]),
        .dispatch_beat        (dispatch_beat[183:138]),
        .dispatch_credit      (dispatch_credit[3]),
        .return_valid         (return_valid[3]),
        .return_kind          (return_kind[3]),
        .return_beat          (return_beat[183:138]),
        .return_credit        (return_credit[3]),
        .config_key_valid     (config_key_valid[3]),
        .config_key_ready     (config_key_ready[3]),
        .config_key_commit    (part_key_commit[3]),
        .config_key_domain    (part_key_domain[27:21]),
        .config_key_round     (part_key_round[19:15]),
        .config_key_data      (part_key_data[127:96]),
        .config_epoch_valid   (part_epoch_valid[3]),
        .config_epoch_domain  (part_epoch_domain[27:21]),
        .config_epoch_value   (part_epoch_value[47:36]),
        .config_epoch_ceiling (part_epoch_ceiling[11:9]),
        .config_close         (config_close[3]),
        .scan_en              (scan_en),
        .scan_mode            (scan_mode),
        .scan_in              (scan_in[3]),
        .scan_out             (slice_scan_unused[3])
    );

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_return
            tve_return_link u_return (
                .clk               (core_clk),
                .reset             (datapath_reset),
                .return_valid      (return_valid[link]),
                .return_kind       (return_kind[link]),
                .return_beat       (return_beat[46*link+45:46*link]),
                .verdict_row       (verdict_beat_row[128*link+127:128*link]),
                .verdict_column    (verdict_beat_column[128*link+127:128*link]),
                .verdict_code      (verdict_beat_code[8*link+7:8*link]),
                .staged_valid      (staged_valid[link]),
                .staged_token_held (staged_token_held[184*link+183:184*link]),
                .staged_pop        (staged_pop[link])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Replay queue
    // ------------------------------------------------------------------------

    tve_replay_queue u_replay_queue (
        .clk               (core_clk),
        .reset             (datapath_reset),
        .staged_valid      (staged_valid),
        .staged_token_held (staged_token_held),
        .staged_pop        (staged_pop),
        .park_valid        (park_valid),
        .park_token_held   (queue_token_held),
        .park_ready        (park_ready),
        .replay_valid      (replay_valid),
        .replay_token_held (replay_token_held),
        .replay_blocked    (replay_blocked),
        .replay_pop        (replay_pop),
        .window_open       (window_open),
        .window_domain     (window_domain),
        .replay_credit     (replay_credit)
    );

    // ------------------------------------------------------------------------
    // East block: hold buffer, status, revocation, release
    // ------------------------------------------------------------------------

    wire [255:0]  kill_match;
    wire [255:0]  entry_valid;
    wire [1791:0] entry_domain;
    wire [15:0]   head_row;
    wire [15:0]   head_column;
    wire [15:0]   release_row;
    wire [15:0]   release_column;
    wire          head_valid;
    wire          head_done;
    wire          head_killed;
    wire [7:0]    head_code;
    wire [6:0]    head_domain;
    wire          hold_read_valid;
    wire [7:0]    hold_read_index;
    wire [191:0]  hold_read_data;
    wire          bump_late_valid;
    wire [6:0]    bump_late_domain;
    wire          bump_last_valid;
    wire [6:0]    bump_last_domain;

    tve_hold_buffer u_hold_buffer (
        .clk         (core_clk),
        .write_valid (alloc_valid),
        .write_index (alloc_index),
        .write_data  (alloc_request),
        .read_valid  (hold_read_valid),
        .read_index  (hold_read_index),
        .read_data   (hold_read_data)
    );

    tve_status_array u_status_array (
        .clk            (core_clk),
        .reset          (datapath_reset),
        .alloc_row      (alloc_row),
        .alloc_column   (alloc_column),
        .alloc_domain   (alloc_request[159:153]),
        .alloc_killed   (alloc_killed),
        .bump_valid     (bump_valid),
        .bump_domain    (bump_domain),
        .verdict_row    (verdict_beat_row),
        .verdict_column (verdict_beat_column),
        .verdict_code   (verdict_beat_code),
        .kill_match     (kill_match),
        .entry_valid    (entry_valid),
        .entry_domain   (entry_domain),
        .head_row       (head_row),
        .head_column    (head_column),
        .release_row    (release_row),
        .release_column (release_column),
        .head_valid     (head_valid),
        .head_done      (head_done),
        .head_killed    (head_killed),
        .head_code      (head_code),
        .head_domain    (head_domain)
    );

    tve_revocation_match u_revocation_match (
        .clk              (core_clk),
        .reset            (datapath_reset),
        .bump_valid       (bump_valid),
        .bump_domain      (bump_domain),
        .entry_valid      (entry_valid),
        .entry_domain     (entry_domain),
        .kill_match       (kill_match),
        .bump_late_valid  (bump_late_valid),
        .bump_late_domain (bump_late_domain),
        .bump_last_valid  (bump_last_valid),
        .bump_last_domain (bump_last_domain)
    );

    tve_release u_release (
        .clk                (core_clk),
        .reset              (datapath_reset),
        .reset_next         (core_reset_next),
        .scan_en            (scan_en),
        .head_row           (head_row),
        .head_column        (head_column),
        .release_row        (release_row),
        .release_column     (release_column),
        .head_valid         (head_valid),
        .head_done          (head_done),
        .head_killed        (head_killed),
        .head_code          (head_code),
        .head_domain        (head_domain),
        .read_valid         (hold_read_valid),
        .read_index         (hold_read_index),
        .read_data          (hold_read_data),
        .bump_valid         (east_bump_valid),
        .bump_domain        (east_bump_domain),
        .bump_late_valid    (bump_late_valid),
        .bump_late_domain   (bump_late_domain),
        .bump_last_valid    (bump_last_valid),
        .bump_last_domain   (bump_last_domain),
        .verdict_valid      (verdict_valid),
        .verdict_ready      (verdict_ready),
        .verdict_data       (verdict_data),
        .verdict_accepted   (verdict_accepted),
        .watch_epoch_valid  (epoch_valid),
        .watch_epoch_domain (epoch_domain),
        .watch_tail         (allocation_pointer)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched after placement.
    assign scan_out = 6'b000000;

    wire [1:0] scan_chain_unused;

    assign scan_chain_unused = scan_in[5:4];

    // ------------------------------------------------------------------------
    // Spare groups
    // ------------------------------------------------------------------------

    // grid groups over the band and the east block
    genvar spare;

    generate
        for (spare = 0; spare < 70; spare = spare + 1) begin : u_spare_grid
            tve_spare_group u_group (
                .clk     (core_clk),
                .scan_en (scan_en)
            );
        end
    endgenerate

    // beside the register block and the release logic
    tve_spare_group u_spare_regs0 (
        .clk     (core_clk),
        .scan_en (scan_en)
    );

    tve_spare_group u_spare_regs1 (
        .clk     (core_clk),
        .scan_en (scan_en)
    );

    tve_spare_group u_spare_regs2 (
        .clk     (core_clk),
        .scan_en (scan_en)
    );

    tve_spare_group u_spare_regs3 (
        .clk     (core_clk),
        .scan_en (scan_en)
    );

    // Ring stop spares take the ring clock on their clock pin.
    tve_spare_group u_spare_ring0 (
        .clk     (ring_clk),
        .scan_en (scan_en)
    );

    tve_spare_group u_spare_ring1 (
        .clk     (ring_clk),
        .scan_en (scan_en)
    );

endmodule
