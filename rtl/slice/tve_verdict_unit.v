// ============================================================================
// tve_verdict_unit.v  Tag compare, epoch lookup and verdict checks
// ============================================================================

module tve_verdict_unit (
    input  wire         clk,
    input  wire         reset,

    input  wire         finish,
    input  wire [6:0]   finish_domain,
    input  wire [176:0] entry,
    input  wire [31:0]  computed_tag,

    input  wire         epoch_valid,
    input  wire [6:0]   epoch_domain,
    input  wire [11:0]  epoch_value,
    input  wire [2:0]   epoch_ceiling,

    input  wire         commit_apply,
    input  wire [6:0]   commit_domain,

    output wire         verdict_valid,
    output wire [7:0]   verdict_hold,
    output wire [7:0]   verdict_code
);

    // ------------------------------------------------------------------------
    // Epoch memory and keyed flags
    // ------------------------------------------------------------------------

    // Epoch writes use the write port, which is free in every cycle, so they
    // are never held off. A read of the same domain in that cycle returns
    // the previous word.
    wire [63:0] epoch_word;

    tve_rf_128x64 u_epochs (
        .clk           (clk),
        .read_enable   (finish),
        .read_address  (finish_domain),
        .read_data     (epoch_word),
        .write_enable  (epoch_valid),
        .write_address (epoch_domain),
        .write_data    ({49'h0, epoch_ceiling, epoch_value}),
        .write_mask    ({64{1'b1}})
    );

    reg [127:0] committed;
    reg [127:0] epoch_written;

    always @(posedge clk) begin
        if (reset) begin
            committed     <= 128'h0;
            epoch_written <= 128'h0;
        end else begin
            if (commit_apply) begin
                committed[commit_domain] <= 1'b1;
            end
            if (epoch_valid) begin
                epoch_written[epoch_domain] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Check cycle
    // ------------------------------------------------------------------------

    reg       check_valid;
    reg [6:0] check_domain;

    always @(posedge clk) begin
        if (reset) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= finish;
        end
    end

    always @(posedge clk) begin
        check_domain <= finish_domain;
    end

    wire [7:0]  hold_index;
    wire [11:0] token_epoch;
    wire [2:0]  rights;
    wire [1:0]  opcode;
    wire [31:0] token_tag;
    wire [35:0] region_page;
    wire [19:0] region_pages;
    wire [47:0] address;
    wire [15:0] length;
    wire [11:0] domain_epoch;
    wire [2:0]  ceiling;

    assign hold_index   = entry[176:169];
    assign token_epoch  = entry[168:157];
    assign rights       = entry[156:154];
    assign opcode       = entry[153:152];
    assign token_tag    = entry[151:120];
    assign region_page  = entry[119:84];
    assign region_pages = entry[83:64];
    assign address      = entry[63:16];
    assign length       = entry[15:0];
    wire [48:0] unused_epoch_bits;

    assign unused_epoch_bits = epoch_word[63:15];
    assign domain_epoch      = epoch_word[11:0];
    assign ceiling      = epoch_word[14:12];

    reg opcode_granted;

    always @(*) begin
        case (opcode)
            2'd0:    opcode_granted = rights[0];
            2'd1:    opcode_granted = rights[1];
            2'd2:    opcode_granted = rights[2];
            default: opcode_granted = 1'b0;
        endcase
    end

    reg        range_valid;
    reg [7:0]  range_hold;
    reg        range_keyed;
    reg        tag_mismatch;
    reg        epoch_stale;
    reg        rights_above;
    reg        opcode_denied;
    reg [35:0] range_start_page;
    reg [36:0] range_end_page;
    reg [35:0] access_start_page;
    reg [48:0] access_end;

    always @(posedge clk) begin
        if (reset) begin
            range_valid <= 1'b0;
        end else begin
            range_valid <= check_valid;
        end
    end

    always @(posedge clk) begin
        range_hold        <= hold_index;
        range_keyed       <= committed[check_domain] & epoch_written[check_domain];
        tag_mismatch      <= (computed_tag != token_tag);
        epoch_stale       <= (token_epoch != domain_epoch);
        rights_above      <= ((rights & ~ceiling) != 3'b000);
        opcode_denied     <= ~opcode_granted;
        range_start_page  <= region_page;
        range_end_page    <= {1'b0, region_page} + {17'h0, region_pages};
        access_start_page <= address[47:12];
        access_end        <= {1'b0, address} + {33'h0, length};
    end

    // ------------------------------------------------------------------------
    // Range cycle
    // ------------------------------------------------------------------------

    wire out_of_range;

    assign out_of_range = (access_start_page < range_start_page) | (access_end > {range_end_page, 12'h000});

    assign verdict_valid = range_valid;
    assign verdict_hold  = range_hold;
    assign verdict_code  = range_keyed ? {3'b000, out_of_range, opcode_denied, rights_above, epoch_stale, tag_mismatch} : 8'h20;

endmodule
