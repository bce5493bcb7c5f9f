// ============================================================================
// tve_wrap_inject.v  Stage 15 to stage 0 wrap and token injection
// ============================================================================

module tve_wrap_inject (
    input  wire         clk,
    input  wire         reset,

    input  wire         window_open,
    input  wire [6:0]   window_domain,

    input  wire         wrap_valid,
    input  wire         wrap_stale,
    input  wire [1:0]   wrap_pass,
    input  wire [6:0]   wrap_domain,

    input  wire         head_valid,
    input  wire [6:0]   head_domain,
    input  wire [11:0]  head_epoch,
    input  wire [2:0]   head_rights,
    output wire         inject,
    output reg  [4:0]   slot,

    input  wire         skip_inject,
    output wire         wrap_free,

    input  wire         replay_ready,
    output wire         replay_start,
    output wire         finish,

    output wire         enter_valid,
    output wire         enter_stale,
    output wire [1:0]   enter_pass,
    output wire [6:0]   enter_domain,
    output wire         read_request,
    output wire         read_half,
    output wire [6:0]   read_domain,

    input  wire [127:0] key_state,
    input  wire [11:0]  entry_epoch,
    input  wire [2:0]   entry_rights,
    input  wire [35:0]  entry_region_page,
    input  wire [19:0]  entry_region_pages,
    output wire [127:0] key_state_selected
);

    // ------------------------------------------------------------------------
    // Slot counter
    // ------------------------------------------------------------------------

    // slot names the ring slot now in the last position, which enters stage 0
    // at the next edge. It also indexes the side table.
    always @(posedge clk) begin
        if (reset) begin
            slot <= 5'd0;
        end else begin
            slot <= slot + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Wrap decision
    // ------------------------------------------------------------------------

    wire       wrap_marked;
    wire       wrap_stale_token;
    wire       keep;
    wire       restart;
    wire       continuing;
    wire       head_marked;

    assign wrap_marked      = window_open & (wrap_domain == window_domain);
    assign wrap_stale_token = wrap_valid & wrap_stale;

    assign finish       = wrap_valid & ~wrap_stale & (wrap_pass == 2'd3);
    assign continuing   = wrap_valid & ~wrap_stale & (wrap_pass != 2'd3);
    assign replay_start = wrap_stale_token & wrap_marked & replay_ready;
    assign keep         = wrap_stale_token & wrap_marked & ~replay_ready;
    assign restart      = wrap_stale_token & ~wrap_marked;

    assign wrap_free = ~wrap_valid | finish | replay_start;

    assign head_marked = window_open & (head_domain == window_domain);

    // A pending key write that has found no idle cycle holds back one
    // injection, and the empty slot then passes every stage.
    assign inject = wrap_free & head_valid & ~skip_inject;

    // ------------------------------------------------------------------------
    // Stage 0 entry
    // ------------------------------------------------------------------------

    assign enter_valid  = continuing | keep | restart | inject;
    assign enter_stale  = keep | (continuing & wrap_marked) | (inject & head_marked);
    assign enter_pass   = continuing ? (wrap_pass + 2'd1) : (keep ? wrap_pass : 2'd0);
    assign enter_domain = inject ? head_domain : wrap_domain;

    assign read_request = enter_valid & ~enter_stale;
    assign read_half    = enter_pass[0];
    assign read_domain  = enter_domain;

    // ------------------------------------------------------------------------
    // Block selection in the key cycle of stage 0
    // ------------------------------------------------------------------------

    reg        select_block0;
    reg        select_block1;
    reg        from_head;
    reg [6:0]  block0_domain;
    reg [11:0] held_epoch;
    reg [2:0]  held_rights;

    always @(posedge clk) begin
        if (reset) begin
            select_block0 <= 1'b0;
            select_block1 <= 1'b0;
            from_head     <= 1'b0;
        end else begin
            select_block0 <= inject | restart;
            select_block1 <= continuing & (wrap_pass == 2'd1);
            from_head     <= inject;
        end
    end

    always @(posedge clk) begin
        block0_domain <= enter_domain;
        held_epoch    <= head_epoch;
        held_rights   <= head_rights;
    end

    wire [11:0]  block0_epoch;
    wire [2:0]   block0_rights;
    wire [127:0] block0;
    wire [127:0] block1;
    wire [127:0] reversed;

    assign block0_epoch  = from_head ? held_epoch : entry_epoch;
    assign block0_rights = from_head ? held_rights : entry_rights;

    // B0: flags 0x49, domain, epoch, rights, nine zero bytes, zero length
    assign block0 = {8'h49, 1'b0, block0_domain, 4'h0, block0_epoch, 5'h00, block0_rights, 88'h0};

    // B1: associated-data length 7, region_page, region_pages, zero padding
    assign block1 = {16'h0007, entry_region_page, entry_region_pages, 56'h0};

    assign reversed = {key_state[31:0], key_state[63:32], key_state[95:64], key_state[127:96]};

    assign key_state_selected = select_block0 ? block0 : (select_block1 ? (reversed ^ block1) : key_state);

endmodule
