// ----------------------------------------------------------------------------
// tve_tb_pkg.sv    SM4 reference model and verdict checks
// ----------------------------------------------------------------------------

package tve_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Domain state
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic              committed;
    logic              epoch_written;
    logic [0:31][31:0] round_keys;
    logic [11:0]       epoch;
    logic [2:0]        ceiling;
  } domain_state_t;

  typedef struct packed {
    logic          is_epoch;
    longint        t_start;
    longint        t_open;
    longint        t_end;
    domain_state_t state;
  } change_t;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // --------------------------------------------------------------------------
  // Request fields
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] tag;
    logic [6:0]  domain;
    logic [11:0] epoch;
    logic [2:0]  rights;
    logic [1:0]  opcode;
    logic [35:0] region_page;
    logic [19:0] region_pages;
    logic [47:0] address;
    logic [15:0] length;
    logic [15:0] queue_pair;
  } request_t;

  localparam logic [7:0] CODE_TAG      = 8'h01;
  localparam logic [7:0] CODE_EPOCH    = 8'h02;
  localparam logic [7:0] CODE_RIGHTS   = 8'h04;
  localparam logic [7:0] CODE_OPCODE   = 8'h08;
  localparam logic [7:0] CODE_RANGE    = 8'h10;
  localparam logic [7:0] CODE_NOT_KEYED = 8'h20;
  localparam logic [7:0] CODE_REVOKED  = 8'h40;

  // --------------------------------------------------------------------------
  // SM4
  // --------------------------------------------------------------------------

  localparam logic [0:255][7:0] SBOX = {
    8'hd6, 8'h90, 8'he9, 8'hfe, 8'hcc, 8'he1, 8'h3d, 8'hb7, 8'h16, 8'hb6, 8'h14, 8'hc2, 8'h28, 8'hfb, 8'h2c, 8'h05,
    8'h2b, 8'h67, 8'h9a, 8'h76, 8'h2a, 8'hbe, 8'h04, 8'hc3, 8'haa, 8'h44, 8'h13, 8'h26, 8'h49, 8'h86, 8'h06, 8'h99,
    8'h9c, 8'h42, 8'h50, 8'hf4, 8'h91, 8'hef, 8'h98, 8'h7a, 8'h33, 8'h54, 8'h0b, 8'h43, 8'hed, 8'hcf, 8'hac, 8'h62,
    8'he4, 8'hb3, 8'h1c, 8'ha9, 8'hc9, 8'h08, 8'he8, 8'h95, 8'h80, 8'hdf, 8'h94, 8'hfa, 8'h75, 8'h8f, 8'h3f, 8'ha6,
    8'h47, 8'h07, 8'ha7, 8'hfc, 8'hf3, 8'h73, 8'h17, 8'hba, 8'h83, 8'h59, 8'h3c, 8'h19, 8'he6, 8'h85, 8'h4f, 8'ha8,
    8'h68, 8'h6b, 8'h81, 8'hb2, 8'h71, 8'h64, 8'hda, 8'h8b, 8'hf8, 8'heb, 8'h0f, 8'h4b, 8'h70, 8'h56, 8'h9d, 8'h35,
    8'h1e, 8'h24, 8'h0e, 8'h5e, 8'h63, 8'h58, 8'hd1, 8'ha2, 8'h25, 8'h22, 8'h7c, 8'h3b, 8'h01, 8'h21, 8'h78, 8'h87,
    8'hd4, 8'h00, 8'h46, 8'h57, 8'h9f, 8'hd3, 8'h27, 8'h52, 8'h4c, 8'h36, 8'h02, 8'he7, 8'ha0, 8'hc4, 8'hc8, 8'h9e,
    8'hea, 8'hbf, 8'h8a, 8'hd2, 8'h40, 8'hc7, 8'h38, 8'hb5, 8'ha3, 8'hf7, 8'hf2, 8'hce, 8'hf9, 8'h61, 8'h15, 8'ha1,
    8'he0, 8'hae, 8'h5d, 8'ha4, 8'h9b, 8'h34, 8'h1a, 8'h55, 8'had, 8'h93, 8'h32, 8'h30, 8'hf5, 8'h8c, 8'hb1, 8'he3,
    8'h1d, 8'hf6, 8'he2, 8'h2e, 8'h82, 8'h66, 8'hca, 8'h60, 8'hc0, 8'h29, 8'h23, 8'hab, 8'h0d, 8'h53, 8'h4e, 8'h6f,
    8'hd5, 8'hdb, 8'h37, 8'h45, 8'hde, 8'hfd, 8'h8e, 8'h2f, 8'h03, 8'hff, 8'h6a, 8'h72, 8'h6d, 8'h6c, 8'h5b, 8'h51,
    8'h8d, 8'h1b, 8'haf, 8'h92, 8'hbb, 8'hdd, 8'hbc, 8'h7f, 8'h11, 8'hd9, 8'h5c, 8'h41, 8'h1f, 8'h10, 8'h5a, 8'hd8,
    8'h0a, 8'hc1, 8'h31, 8'h88, 8'ha5, 8'hcd, 8'h7b, 8'hbd, 8'h2d, 8'h74, 8'hd0, 8'h12, 8'hb8, 8'he5, 8'hb4, 8'hb0,
    8'h89, 8'h69, 8'h97, 8'h4a, 8'h0c, 8'h96, 8'h77, 8'h7e, 8'h65, 8'hb9, 8'hf1, 8'h09, 8'hc5, 8'h6e, 8'hc6, 8'h84,
    8'h18, 8'hf0, 8'h7d, 8'hec, 8'h3a, 8'hdc, 8'h4d, 8'h20, 8'h79, 8'hee, 8'h5f, 8'h3e, 8'hd7, 8'hcb, 8'h39, 8'h48
  };

  localparam logic [0:3][31:0] FK = {32'ha3b1bac6, 32'h56aa3350, 32'h677d9197, 32'hb27022dc};

  function automatic logic [31:0] rotl(input logic [31:0] x, input int n);
    return (x << n) | (x >> (32 - n));
  endfunction

  function automatic logic [31:0] tau(input logic [31:0] a);
    return {SBOX[a[31:24]], SBOX[a[23:16]], SBOX[a[15:8]], SBOX[a[7:0]]};
  endfunction

  function automatic logic [31:0] round_t(input logic [31:0] x);
    logic [31:0] b;
    b = tau(x);
    return b ^ rotl(b, 2) ^ rotl(b, 10) ^ rotl(b, 18) ^ rotl(b, 24);
  endfunction

  function automatic logic [31:0] key_t(input logic [31:0] x);
    logic [31:0] b;
    b = tau(x);
    return b ^ rotl(b, 13) ^ rotl(b, 23);
  endfunction

  function automatic logic [31:0] ck(input int i);
    logic [31:0] value;
    for (int j = 0; j < 4; j++)
      value[31 - 8 * j -: 8] = 8'((4 * i + j) * 7);
    return value;
  endfunction

  function automatic logic [0:31][31:0] expand_key(input logic [127:0] key);
    logic [31:0] k [0:35];
    logic [0:31][31:0] rk;
    for (int i = 0; i < 4; i++)
      k[i] = key[127 - 32 * i -: 32] ^ FK[i];
    for (int i = 0; i < 32; i++) begin
      k[i + 4] = k[i] ^ key_t(k[i + 1] ^ k[i + 2] ^ k[i + 3] ^ ck(i));
      rk[i] = k[i + 4];
    end
    return rk;
  endfunction

  function automatic logic [127:0] sm4_encrypt(input logic [0:31][31:0] rk, input logic [127:0] block);
    logic [31:0] x [0:35];
    for (int i = 0; i < 4; i++)
      x[i] = block[127 - 32 * i -: 32];
    for (int i = 0; i < 32; i++)
      x[i + 4] = x[i] ^ round_t(x[i + 1] ^ x[i + 2] ^ x[i + 3] ^ rk[i]);
    return {x[35], x[34], x[33], x[32]};
  endfunction

  // --------------------------------------------------------------------------
  // Tag
  // --------------------------------------------------------------------------

  function automatic logic [127:0] block_b0(input logic [6:0] domain, input logic [11:0] epoch,
                                            input logic [2:0] rights);
    return {8'h49, 1'b0, domain, 4'b0, epoch, 5'b0, rights, 88'b0};
  endfunction

  function automatic logic [127:0] block_b1(input logic [35:0] region_page, input logic [19:0] region_pages);
    return {16'h0007, region_page, region_pages, 56'b0};
  endfunction

  function automatic logic [31:0] compute_tag(input logic [0:31][31:0] rk, input request_t r);
    logic [127:0] y;
    logic [127:0] z;
    y = sm4_encrypt(rk, block_b0(r.domain, r.epoch, r.rights));
    z = sm4_encrypt(rk, y ^ block_b1(r.region_page, r.region_pages));
    return z[127:96];
  endfunction

  // --------------------------------------------------------------------------
  // Request generation
  // --------------------------------------------------------------------------

  localparam int KIND_PASS        = 0;
  localparam int KIND_TAG         = 1;
  localparam int KIND_EPOCH       = 2;
  localparam int KIND_RIGHTS      = 3;
  localparam int KIND_OPCODE      = 4;
  localparam int KIND_OPCODE3     = 5;
  localparam int KIND_RANGE_LOW   = 6;
  localparam int KIND_RANGE_HIGH  = 7;
  localparam int KIND_ZERO_LENGTH = 8;
  localparam int KIND_RANDOM      = 9;

  function automatic logic [2:0] granted_rights(input logic [2:0] ceiling, input logic [1:0] opcode);
    logic [2:0] rights;
    rights = 3'($urandom) & ceiling;
    rights[opcode] = 1'b1;
    return rights;
  endfunction

  function automatic request_t random_request(input int domain, input domain_state_t state, input int kind);
    request_t    r;
    logic [2:0]  ceiling;
    logic [63:0] base;
    logic [63:0] size;
    logic [63:0] offset;
    logic [1:0]  opcode;
    int          choice;

    ceiling = state.ceiling == 3'b000 ? 3'b001 : state.ceiling;

    // granted opcode
    do
      opcode = 2'($urandom_range(2));
    while (!ceiling[opcode]);

    r.domain     = 7'(domain);
    r.epoch      = state.epoch;
    r.opcode     = opcode;
    r.rights     = granted_rights(ceiling, opcode);
    r.queue_pair = 16'($urandom);

    // region and an access inside it
    choice = $urandom_range(7);
    if (choice == 0)
      r.region_page = 36'hf_ffff_ffff - 36'($urandom_range(64));
    else if (choice == 1)
      r.region_page = 36'($urandom_range(16));
    else
      r.region_page = {4'($urandom), 32'($urandom)};
    r.region_pages = $urandom_range(3) == 0 ? 20'($urandom_range(1, 3)) : 20'($urandom_range(1, 20'hfffff));
    base = {16'b0, r.region_page, 12'b0};
    size = {32'b0, r.region_pages, 12'b0};
    if (base + size > 64'h1_0000_0000_0000)
      size = 64'h1_0000_0000_0000 - base;
    r.length = size < 64'h10000 ? 16'($urandom_range(1, int'(size) > 65535 ? 65535 : int'(size)))
                                : 16'($urandom_range(1, 65535));
    choice = $urandom_range(5);
    if (choice == 0)
      offset = 0;
    else if (choice == 1)
      offset = size - {48'b0, r.length};
    else
      offset = ({$urandom, $urandom}) % (size - {48'b0, r.length} + 1);
    r.address = 48'(base + offset);

    // deliberate faults
    case (kind)
      KIND_EPOCH:
        r.epoch = state.epoch ^ 12'($urandom_range(1, 4095));
      KIND_RIGHTS:
        if (ceiling != 3'b111) begin
          do
            choice = $urandom_range(2);
          while (ceiling[choice]);
          r.rights[choice] = 1'b1;
        end
      KIND_OPCODE: begin
        r.rights[opcode] = 1'b0;
        if (r.rights == 3'b000 && opcode != 2'd0)
          r.rights[0] = ceiling[0];
      end
      KIND_OPCODE3:
        r.opcode = 2'd3;
      KIND_RANGE_LOW:
        if (base != 0)
          r.address = 48'(base - 64'($urandom_range(1, 4096)));
        else
          r.address = 48'(base + size - {48'b0, r.length} + 1);
      KIND_RANGE_HIGH:
        r.address = 48'(base + size - {48'b0, r.length} + 64'($urandom_range(1, 300)));
      KIND_ZERO_LENGTH: begin
        r.length = 16'h0;
        if (ceiling[1]) begin
          r.opcode    = 2'd1;
          r.rights[1] = 1'b1;
        end
      end
      default: ;
    endcase

    r.tag = compute_tag(state.round_keys, r);
    if (kind == KIND_TAG)
      r.tag = r.tag ^ (32'h1 << $urandom_range(31));
    // random fields, but in the chosen domain, so that register writes the
    // model does not follow never meet this traffic
    if (kind == KIND_RANDOM) begin
      r        = request_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      r.domain = 7'(domain);
    end
    return r;
  endfunction

  // --------------------------------------------------------------------------
  // Verdict code
  // --------------------------------------------------------------------------

  function automatic logic [7:0] verdict_code(input request_t r, input domain_state_t s);
    logic [7:0]  code;
    logic [48:0] base;
    logic [48:0] limit;
    logic [48:0] finish;
    if (!(s.committed && s.epoch_written))
      return CODE_NOT_KEYED;
    code = 8'h00;
    if (compute_tag(s.round_keys, r) != r.tag)
      code |= CODE_TAG;
    if (r.epoch != s.epoch)
      code |= CODE_EPOCH;
    if ((r.rights & ~s.ceiling) != 3'b000)
      code |= CODE_RIGHTS;
    if (r.opcode == 2'd3 || !r.rights[r.opcode])
      code |= CODE_OPCODE;
    base   = {1'b0, r.region_page, 12'b0};
    limit  = {(49 - 12)'({1'b0, r.region_page} + {17'b0, r.region_pages}), 12'b0};
    finish = {1'b0, r.address} + {33'b0, r.length};
    if (!({1'b0, r.address} >= base && finish <= limit))
      code |= CODE_RANGE;
    return code;
  endfunction

endpackage
