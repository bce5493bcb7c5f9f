// ============================================================================
// tve_reg_block.v  Core-domain registers and rekey window
// ============================================================================

module tve_reg_block (
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        core_run,

    // commands from the ring, {write, address[7:0], data[31:0]}
    input  wire        command_valid,
    output wire        command_ready,
    input  wire [40:0] command_data,

    // responses to the ring, {write, status[1:0], data[31:0]}
    output wire        response_valid,
    input  wire        response_ready,
    output wire [34:0] response_data,

    // key writes and commits to the slices
    output wire        key_valid,
    input  wire        key_ready,
    output wire        key_commit,
    output wire [6:0]  key_domain,
    output wire [4:0]  key_round,
    output wire [31:0] key_data,

    // epoch writes to the slices
    output wire        epoch_valid,
    output wire [6:0]  epoch_domain,
    output wire [11:0] epoch_value,
    output wire [2:0]  epoch_ceiling,

    // window state
    input  wire [3:0]  slice_close,
    output wire        window_open,
    output wire [6:0]  window_domain,

    input  wire        verdict_accepted
);

    localparam [7:0]  ADDRESS_ID       = 8'h00;
    localparam [7:0]  ADDRESS_STATUS   = 8'h01;
    localparam [7:0]  ADDRESS_KEY_DATA = 8'h02;
    localparam [7:0]  ADDRESS_KEY_CMD  = 8'h03;
    localparam [7:0]  ADDRESS_EPOCH    = 8'h04;
    localparam [7:0]  ADDRESS_RELEASED = 8'h05;
    localparam [7:0]  ADDRESS_SCRATCH  = 8'h06;
    localparam [31:0] ID_VALUE         = 32'h5456_4501;
    localparam [1:0]  STATUS_OK        = 2'd0;
    localparam [1:0]  STATUS_REFUSED   = 2'd1;
    localparam [1:0]  STATUS_UNKNOWN   = 2'd3;

    reg         response_pending;
    reg         response_write;
    reg  [1:0]  response_status;
    reg  [31:0] response_word;
    reg         response_discard;

    reg         key_pending;
    reg         key_commit_register;
    reg  [6:0]  key_domain_register;
    reg  [4:0]  key_round_register;
    reg  [31:0] key_word;

    reg         epoch_pulse;
    reg  [21:0] epoch_register;

    reg  [31:0] key_data_register;
    reg  [31:0] scratch_register;
    reg  [31:0] released_count;
    reg         refused_sticky;
    reg         window_open_register;
    reg  [6:0]  window_domain_register;
    reg         commit_pending;
    reg  [3:0]  close_seen;

    // ------------------------------------------------------------------------
    // Command decode
    // ------------------------------------------------------------------------

    wire        command_take;
    wire        command_write;
    wire [7:0]  command_address;
    wire [31:0] command_word;
    wire        address_known;
    wire        key_command;
    wire        key_command_commit;
    wire [6:0]  key_command_domain;
    wire        key_refuse;
    wire        key_accept;
    wire        epoch_write;
    wire [31:0] status_word;
    reg  [31:0] read_word;

    // One command at a time: the next is taken only when the previous one
    // has been answered or its answer dropped.
    assign command_ready = ~response_pending & ~key_pending;
    assign command_take = command_valid & command_ready;
    assign command_write = command_data[40];
    assign command_address = command_data[39:32];
    assign command_word = command_data[31:0];
    assign address_known = (command_address <= ADDRESS_SCRATCH);

    assign key_command = command_take & command_write & (command_address == ADDRESS_KEY_CMD);
    assign key_command_commit = command_word[16];
    assign key_command_domain = command_word[14:8];
    assign key_refuse = commit_pending | (window_open_register & (key_command_domain != window_domain_register)) | (key_command_commit & ~window_open_register);
    assign key_accept = key_command & ~key_refuse;
    assign epoch_write = command_take & command_write & (command_address == ADDRESS_EPOCH);

    assign status_word = {14'd0, 1'b0, refused_sticky, 1'b0, window_domain_register, 6'd0, commit_pending, window_open_register};

    always @(*) begin
        case (command_address)
            ADDRESS_ID:       read_word = ID_VALUE;
            ADDRESS_STATUS:   read_word = status_word;
            ADDRESS_KEY_DATA: read_word = key_data_register;
            ADDRESS_EPOCH:    read_word = {9'd0, epoch_register[21:15], 1'b0, epoch_register[14:0]};
            ADDRESS_RELEASED: read_word = released_count;
            ADDRESS_SCRATCH:  read_word = scratch_register;
            default:          read_word = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    // An answer that was pending while the crossing stopped belongs to a ring
    // access that has already been answered or lost, so it is dropped.
    always @(posedge core_clk) begin
        if (core_reset) begin
            response_pending <= 1'b0;
        end else if (command_take & ~key_accept) begin
            response_pending <= 1'b1;
        end else if (key_pending & key_ready) begin
            response_pending <= core_run & ~response_discard;
        end else if ((response_pending & response_ready) | ~core_run) begin
            response_pending <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (command_take) begin
            response_write <= command_write;
            response_status <= ~address_known ? STATUS_UNKNOWN : (key_command & key_refuse) ? STATUS_REFUSED : STATUS_OK;
            response_word <= (command_write | ~address_known) ? 32'd0 : read_word;
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            response_discard <= 1'b0;
        end else if (key_pending & ~key_ready) begin
            response_discard <= response_discard | ~core_run;
        end else begin
            response_discard <= 1'b0;
        end
    end

    assign response_valid = response_pending;
    assign response_data = {response_write, response_status, response_word};

    // ------------------------------------------------------------------------
    // Key writes and commits
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (core_reset) begin
            key_pending <= 1'b0;
        end else if (key_accept) begin
            key_pending <= 1'b1;
        end else if (key_ready) begin
            key_pending <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (key_accept) begin
            key_commit_register <= key_command_commit;
            key_domain_register <= key_command_domain;
            key_round_register <= command_word[4:0];
            key_word <= key_data_register;
        end
    end

    assign key_valid = key_pending & ~core_reset;
    assign key_commit = key_commit_register;
    assign key_domain = key_domain_register;
    assign key_round = key_round_register;
    assign key_data = key_word;

    // ------------------------------------------------------------------------
    // Rekey window
    // ------------------------------------------------------------------------

    wire [3:0] close_total;
    wire       window_close;

    assign close_total = close_seen | slice_close;
    assign window_close = commit_pending & (close_total == 4'hf);

    always @(posedge core_clk) begin
        if (core_reset) begin
            window_open_register <= 1'b0;
            window_domain_register <= 7'd0;
            commit_pending <= 1'b0;
            close_seen <= 4'd0;
        end else begin
            if (window_close) begin
                window_open_register <= 1'b0;
                commit_pending <= 1'b0;
                close_seen <= 4'd0;
            end else if (key_accept) begin
                window_open_register <= 1'b1;
                window_domain_register <= key_command_domain;
                commit_pending <= key_command_commit;
            end else if (commit_pending) begin
                close_seen <= close_total;
            end
        end
    end

    assign window_open = window_open_register;
    assign window_domain = window_domain_register;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (core_reset) begin
            refused_sticky <= 1'b0;
        end else if (key_command & key_refuse) begin
            refused_sticky <= 1'b1;
        end else if (command_take & command_write & (command_address == ADDRESS_STATUS) & command_word[16]) begin
            refused_sticky <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            key_data_register <= 32'd0;
            scratch_register <= 32'd0;
            epoch_register <= 22'd0;
        end else if (command_take & command_write) begin
            if (command_address == ADDRESS_KEY_DATA) begin
                key_data_register <= command_word;
            end
            if (command_address == ADDRESS_SCRATCH) begin
                scratch_register <= command_word;
            end
            if (command_address == ADDRESS_EPOCH) begin
                epoch_register <= {command_word[22:16], command_word[14:0]};
            end
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            epoch_pulse <= 1'b0;
        end else begin
            epoch_pulse <= epoch_write;
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            released_count <= 32'd0;
        end else if (verdict_accepted) begin
            released_count <= released_count + 32'd1;
        end
    end

    assign epoch_valid = epoch_pulse & ~core_reset;
    assign epoch_domain = epoch_register[21:15];
    assign epoch_ceiling = epoch_register[14:12];
    assign epoch_value = epoch_register[11:0];

endmodule
