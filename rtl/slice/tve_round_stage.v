// ============================================================================
// tve_round_stage.v  Two-cycle SM4 round stage with its key memory
// ============================================================================

module tve_round_stage (
    input  wire         clk,
    input  wire         reset,

    input  wire         window_open,
    input  wire [6:0]   window_domain,

    input  wire         enter_valid,
    input  wire         enter_stale,
    input  wire [1:0]   enter_pass,
    input  wire [6:0]   enter_domain,
    input  wire [127:0] enter_state,

    input  wire         read_request,
    input  wire         read_half,
    input  wire [6:0]   read_domain,

    input  wire         write_request,
    input  wire [7:0]   write_address,
    input  wire [31:0]  write_data,
    output wire         write_accept,

    output wire [127:0] key_state,
    input  wire [127:0] key_state_selected,

    output reg          exit_valid,
    output reg          exit_stale,
    output reg  [1:0]   exit_pass,
    output reg  [6:0]   exit_domain,
    output wire [127:0] exit_state
);

    // ------------------------------------------------------------------------
    // Round-key memory
    // ------------------------------------------------------------------------

    // A write takes the memory only in a cycle with no read, so it never
    // delays a token.
    wire [31:0] round_key;
    wire [7:0]  memory_address;

    assign write_accept   = write_request & ~read_request;
    assign memory_address = write_accept ? write_address : {read_half, read_domain};

    tve_ram_256x32 u_keys (
        .clk          (clk),
        .chip_enable  (read_request | write_accept),
        .write_enable (write_accept),
        .address      (memory_address),
        .write_data   (write_data),
        .read_data    (round_key)
    );

    // ------------------------------------------------------------------------
    // Key cycle
    // ------------------------------------------------------------------------

    reg         key_valid;
    reg         key_stale;
    reg  [1:0]  key_pass;
    reg  [6:0]  key_domain;
    reg  [127:0] key_state_q;

    wire        enter_marked;

    assign enter_marked = window_open & (enter_domain == window_domain);

    always @(posedge clk) begin
        if (reset) begin
            key_valid  <= 1'b0;
            key_stale  <= 1'b0;
            key_pass   <= 2'd0;
            key_domain <= 7'd0;
        end else begin
            key_valid  <= enter_valid;
            key_stale  <= enter_stale | enter_marked;
            key_pass   <= enter_pass;
            key_domain <= enter_domain;
        end
    end

    always @(posedge clk) begin
        key_state_q <= enter_state;
    end

    assign key_state = key_state_q;

    // X1 ^ X2 ^ X3 comes from registers and is ready long before the round
    // key, so only one XOR and the nibble decode follow the memory.
    wire [31:0] word_mix;
    wire [31:0] key_mix;
    wire [63:0] decoded_high;
    wire [63:0] decoded_low;

    assign word_mix = key_state_selected[95:64] ^ key_state_selected[63:32] ^ key_state_selected[31:0];
    assign key_mix  = round_key ^ word_mix;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : u_decode
            tve_sm4_sbox_decode u_lines (
                .in_byte    (key_mix[8*byte_index +: 8]),
                .high_lines (decoded_high[16*byte_index +: 16]),
                .low_lines  (decoded_low[16*byte_index +: 16])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Substitution cycle
    // ------------------------------------------------------------------------

    reg [127:0] round_state;
    reg [63:0]  round_high;
    reg [63:0]  round_low;
    reg [63:0]  round_low_upper;

    wire        key_marked;

    assign key_marked = window_open & (key_domain == window_domain);

    always @(posedge clk) begin
        if (reset) begin
            exit_valid  <= 1'b0;
            exit_stale  <= 1'b0;
            exit_pass   <= 2'd0;
            exit_domain <= 7'd0;
        end else begin
            exit_valid  <= key_valid;
            exit_stale  <= key_stale | key_marked;
            exit_pass   <= key_pass;
            exit_domain <= key_domain;
        end
    end

    always @(posedge clk) begin
        round_state     <= key_state_selected;
        round_high      <= decoded_high;
        round_low       <= decoded_low;
        round_low_upper <= decoded_low;
    end

    wire [31:0] substituted;
    wire [31:0] new_word;

    generate
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : u_sbox
            tve_sm4_sbox u_table (
                .high_lines (round_high[16*byte_index +: 16]),
                .low_lines  ({round_low_upper[16*byte_index +: 16], round_low[16*byte_index +: 16]}),
                .out_byte   (substituted[8*byte_index +: 8])
            );
        end
    endgenerate

    tve_sm4_linear u_linear (
        .substituted (substituted),
        .word_x0     (round_state[127:96]),
        .result      (new_word)
    );

    assign exit_state = {round_state[95:0], new_word};

endmodule
