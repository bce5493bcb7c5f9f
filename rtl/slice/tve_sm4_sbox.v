// ============================================================================
// tve_sm4_sbox.v  SM4 S-box on one-hot nibble lines
// ============================================================================

// The byte arrives as two one-hot vectors, one for each nibble, decoded in
// the stage's key cycle. Each output bit is an AND-OR over those lines, and
// the masks are taken from the table below when the design is elaborated.
// The low lines come in two equal copies, one for rows 0 to 7 and one for
// rows 8 to 15, to halve the load on each register.
module tve_sm4_sbox (
    input  wire [15:0] high_lines,
    input  wire [31:0] low_lines,
    output wire [7:0]  out_byte
);

    // ------------------------------------------------------------------------
    // Table
    // ------------------------------------------------------------------------

    // GB/T 32907-2016 Information security technology - SM4 block cipher
    // algorithm, section 6.
    function [7:0] table_entry;
        input [7:0] index;
        begin
            case (index)
                8'h00: table_entry = 8'hd6;
                8'h01: table_entry = 8'h90;
                8'h02: table_entry = 8'he9;
                8'h03: table_entry = 8'hfe;
                8'h04: table_entry = 8'hcc;
                8'h05: table_entry = 8'he1;
                8'h06: table_entry = 8'h3d;
                8'h07: table_entry = 8'hb7;
                8'h08: table_entry = 8'h16;
                8'h09: table_entry = 8'hb6;
                8'h0a: table_entry = 8'h14;
                8'h0b: table_entry = 8'hc2;
                8'h0c: table_entry = 8'h28;
                8'h0d: table_entry = 8'hfb;
                8'h0e: table_entry = 8'h2c;
                8'h0f: table_entry = 8'h05;
                8'h10: table_entry = 8'h2b;
                8'h11: table_entry = 8'h67;
                8'h12: table_entry = 8'h9a;
                8'h13: table_entry = 8'h76;
                8'h14: table_entry = 8'h2a;
                8'h15: table_entry = 8'hbe;
                8'h16: table_entry = 8'h04;
                8'h17: table_entry = 8'hc3;
                8'h18: table_entry = 8'haa;
                8'h19: table_entry = 8'h44;
                8'h1a: table_entry = 8'h13;
                8'h1b: table_entry = 8'h26;
                8'h1c: table_entry = 8'h49;
                8'h1d: table_entry = 8'h86;
                8'h1e: table_entry = 8'h06;
                8'h1f: table_entry = 8'h99;
                8'h20: table_entry = 8'h9c;
                8'h21: table_entry = 8'h42;
                8'h22: table_entry = 8'h50;
                8'h23: table_entry = 8'hf4;
                8'h24: table_entry = 8'h91;
                8'h25: table_entry = 8'hef;
                8'h26: table_entry = 8'h98;
                8'h27: table_entry = 8'h7a;
                8'h28: table_entry = 8'h33;
                8'h29: table_entry = 8'h54;
                8'h2a: table_entry = 8'h0b;
                8'h2b: table_entry = 8'h43;
                8'h2c: table_entry = 8'hed;
                8'h2d: table_entry = 8'hcf;
                8'h2e: table_entry = 8'hac;
                8'h2f: table_entry = 8'h62;
                8'h30: table_entry = 8'he4;
                8'h31: table_entry = 8'hb3;
                8'h32: table_entry = 8'h1c;
                8'h33: table_entry = 8'ha9;
                8'h34: table_entry = 8'hc9;
                8'h35: table_entry = 8'h08;
                8'h36: table_entry = 8'he8;
                8'h37: table_entry = 8'h95;
                8'h38: table_entry = 8'h80;
                8'h39: table_entry = 8'hdf;
                8'h3a: table_entry = 8'h94;
                8'h3b: table_entry = 8'hfa;
                8'h3c: table_entry = 8'h75;
                8'h3d: table_entry = 8'h8f;
                8'h3e: table_entry = 8'h3f;
                8'h3f: table_entry = 8'ha6;
                8'h40: table_entry = 8'h47;
                8'h41: table_entry = 8'h07;
                8'h42: table_entry = 8'ha7;
                8'h43: table_entry = 8'hfc;
                8'h44: table_entry = 8'hf3;
                8'h45: table_entry = 8'h73;
                8'h46: table_entry = 8'h17;
                8'h47: table_entry = 8'hba;
                8'h48: table_entry = 8'h83;
                8'h49: table_entry = 8'h59;
                8'h4a: table_entry = 8'h3c;
                8'h4b: table_entry = 8'h19;
                8'h4c: table_entry = 8'he6;
                8'h4d: table_entry = 8'h85;
                8'h4e: table_entry = 8'h4f;
                8'h4f: table_entry = 8'ha8;
                8'h50: table_entry = 8'h68;
                8'h51: table_entry = 8'h6b;
                8'h52: table_entry = 8'h81;
                8'h53: table_entry = 8'hb2;
                8'h54: table_entry = 8'h71;
                8'h55: table_entry = 8'h64;
                8'h56: table_entry = 8'hda;
                8'h57: table_entry = 8'h8b;
                8'h58: table_entry = 8'hf8;
                8'h59: table_entry = 8'heb;
                8'h5a: table_entry = 8'h0f;
                8'h5b: table_entry = 8'h4b;
                8'h5c: table_entry = 8'h70;
                8'h5d: table_entry = 8'h56;
                8'h5e: table_entry = 8'h9d;
                8'h5f: table_entry = 8'h35;
                8'h60: table_entry = 8'h1e;
                8'h61: table_entry = 8'h24;
                8'h62: table_entry = 8'h0e;
                8'h63: table_entry = 8'h5e;
                8'h64: table_entry = 8'h63;
                8'h65: table_entry = 8'h58;
                8'h66: table_entry = 8'hd1;
                8'h67: table_entry = 8'ha2;
                8'h68: table_entry = 8'h25;
                8'h69: table_entry = 8'h22;
                8'h6a: table_entry = 8'h7c;
                8'h6b: table_entry = 8'h3b;
                8'h6c: table_entry = 8'h01;
                8'h6d: table_entry = 8'h21;
                8'h6e: table_entry = 8'h78;
                8'h6f: table_entry = 8'h87;
                8'h70: table_entry = 8'hd4;
                8'h71: table_entry = 8'h00;
                8'h72: table_entry = 8'h46;
                8'h73: table_entry = 8'h57;
                8'h74: table_entry = 8'h9f;
                8'h75: table_entry = 8'hd3;
                8'h76: table_entry = 8'h27;
                8'h77: table_entry = 8'h52;
                8'h78: table_entry = 8'h4c;
                8'h79: table_entry = 8'h36;
                8'h7a: table_entry = 8'h02;
                8'h7b: table_entry = 8'he7;
                8'h7c: table_entry = 8'ha0;
                8'h7d: table_entry = 8'hc4;
                8'h7e: table_entry = 8'hc8;
                8'h7f: table_entry = 8'h9e;
                8'h80: table_entry = 8'hea;
                8'h81: table_entry = 8'hbf;
                8'h82: table_entry = 8'h8a;
                8'h83: table_entry = 8'hd2;
                8'h84: table_entry = 8'h40;
                8'h85: table_entry = 8'hc7;
                8'h86: table_entry = 8'h38;
                8'h87: table_entry = 8'hb5;
                8'h88: table_entry = 8'ha3;
                8'h89: table_entry = 8'hf7;
                8'h8a: table_entry = 8'hf2;
                8'h8b: table_entry = 8'hce;
                8'h8c: table_entry = 8'hf9;
                8'h8d: table_entry = 8'h61;
                8'h8e: table_entry = 8'h15;
                8'h8f: table_entry = 8'ha1;
                8'h90: table_entry = 8'he0;
                8'h91: table_entry = 8'hae;
                8'h92: table_entry = 8'h5d;
                8'h93: table_entry = 8'ha4;
                8'h94: table_entry = 8'h9b;
                8'h95: table_entry = 8'h34;
                8'h96: table_entry = 8'h1a;
                8'h97: table_entry = 8'h55;
                8'h98: table_entry = 8'had;
                8'h99: table_entry = 8'h93;
                8'h9a: table_entry = 8'h32;
                8'h9b: table_entry = 8'h30;
                8'h9c: table_entry = 8'hf5;
                8'h9d: table_entry = 8'h8c;
                8'h9e: table_entry = 8'hb1;
                8'h9f: table_entry = 8'he3;
                8'ha0: table_entry = 8'h1d;
                8'ha1: table_entry = 8'hf6;
                8'ha2: table_entry = 8'he2;
                8'ha3: table_entry = 8'h2e;
                8'ha4: table_entry = 8'h82;
                8'ha5: table_entry = 8'h66;
                8'ha6: table_entry = 8'hca;
                8'ha7: table_entry = 8'h60;
                8'ha8: table_entry = 8'hc0;
                8'ha9: table_entry = 8'h29;
                8'haa: table_entry = 8'h23;
                8'hab: table_entry = 8'hab;
                8'hac: table_entry = 8'h0d;
                8'had: table_entry = 8'h53;
                8'hae: table_entry = 8'h4e;
                8'haf: table_entry = 8'h6f;
                8'hb0: table_entry = 8'hd5;
                8'hb1: table_entry = 8'hdb;
                8'hb2: table_entry = 8'h37;
                8'hb3: table_entry = 8'h45;
                8'hb4: table_entry = 8'hde;
                8'hb5: table_entry = 8'hfd;
                8'hb6: table_entry = 8'h8e;
                8'hb7: table_entry = 8'h2f;
                8'hb8: table_entry = 8'h03;
                8'hb9: table_entry = 8'hff;
                8'hba: table_entry = 8'h6a;
                8'hbb: table_entry = 8'h72;
                8'hbc: table_entry = 8'h6d;
                8'hbd: table_entry = 8'h6c;
                8'hbe: table_entry = 8'h5b;
                8'hbf: table_entry = 8'h51;
                8'hc0: table_entry = 8'h8d;
                8'hc1: table_entry = 8'h1b;
                8'hc2: table_entry = 8'haf;
                8'hc3: table_entry = 8'h92;
                8'hc4: table_entry = 8'hbb;
                8'hc5: table_entry = 8'hdd;
                8'hc6: table_entry = 8'hbc;
                8'hc7: table_entry = 8'h7f;
                8'hc8: table_entry = 8'h11;
                8'hc9: table_entry = 8'hd9;
                8'hca: table_entry = 8'h5c;
                8'hcb: table_entry = 8'h41;
                8'hcc: table_entry = 8'h1f;
                8'hcd: table_entry = 8'h10;
                8'hce: table_entry = 8'h5a;
                8'hcf: table_entry = 8'hd8;
                8'hd0: table_entry = 8'h0a;
                8'hd1: table_entry = 8'hc1;
                8'hd2: table_entry = 8'h31;
                8'hd3: table_entry = 8'h88;
                8'hd4: table_entry = 8'ha5;
                8'hd5: table_entry = 8'hcd;
                8'hd6: table_entry = 8'h7b;
                8'hd7: table_entry = 8'hbd;
                8'hd8: table_entry = 8'h2d;
                8'hd9: table_entry = 8'h74;
                8'hda: table_entry = 8'hd0;
                8'hdb: table_entry = 8'h12;
                8'hdc: table_entry = 8'hb8;
                8'hdd: table_entry = 8'he5;
                8'hde: table_entry = 8'hb4;
                8'hdf: table_entry = 8'hb0;
                8'he0: table_entry = 8'h89;
                8'he1: table_entry = 8'h69;
                8'he2: table_entry = 8'h97;
                8'he3: table_entry = 8'h4a;
                8'he4: table_entry = 8'h0c;
                8'he5: table_entry = 8'h96;
                8'he6: table_entry = 8'h77;
                8'he7: table_entry = 8'h7e;
                8'he8: table_entry = 8'h65;
                8'he9: table_entry = 8'hb9;
                8'hea: table_entry = 8'hf1;
                8'heb: table_entry = 8'h09;
                8'hec: table_entry = 8'hc5;
                8'hed: table_entry = 8'h6e;
                8'hee: table_entry = 8'hc6;
                8'hef: table_entry = 8'h84;
                8'hf0: table_entry = 8'h18;
                8'hf1: table_entry = 8'hf0;
                8'hf2: table_entry = 8'h7d;
                8'hf3: table_entry = 8'hec;
                8'hf4: table_entry = 8'h3a;
                8'hf5: table_entry = 8'hdc;
                8'hf6: table_entry = 8'h4d;
                8'hf7: table_entry = 8'h20;
                8'hf8: table_entry = 8'h79;
                8'hf9: table_entry = 8'hee;
                8'hfa: table_entry = 8'h5f;
                8'hfb: table_entry = 8'h3e;
                8'hfc: table_entry = 8'hd7;
                8'hfd: table_entry = 8'hcb;
                8'hfe: table_entry = 8'h39;
                8'hff: table_entry = 8'h48;
                default: table_entry = 8'h00;
            endcase
        end
    endfunction

    // Bit of each entry in one row of the table, by low nibble
    function [15:0] row_mask;
        input [3:0] row;
        input [2:0] bit_index;
        reg   [4:0] column;
        reg   [7:0] entry;
        begin
            row_mask = 16'h0000;
            for (column = 5'd0; column < 5'd16; column = column + 5'd1) begin
                entry = table_entry({row, column[3:0]});
                row_mask[column[3:0]] = entry[bit_index];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Row outputs from the low nibble
    // ------------------------------------------------------------------------

    // row_bits[8 * row + b] is bit b of the entry in that row at the low nibble
    wire [127:0] row_bits;

    genvar row;
    genvar bit_index;
    generate
        for (row = 0; row < 16; row = row + 1) begin : u_row
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : u_bit
                localparam [3:0]  ROW  = row;
                localparam [2:0]  BIT  = bit_index;
                localparam [15:0] MASK = row_mask(ROW, BIT);

                assign row_bits[8 * row + bit_index] = |(low_lines[16 * (row / 8) +: 16] & MASK);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Row selection by the high nibble
    // ------------------------------------------------------------------------

    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : u_out
            wire [15:0] selected;

            for (row = 0; row < 16; row = row + 1) begin : u_select
                assign selected[row] = high_lines[row] & row_bits[8 * row + bit_index];
            end

            assign out_byte[bit_index] = |selected;
        end
    endgenerate

endmodule
