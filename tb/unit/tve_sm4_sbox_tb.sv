// ============================================================================
// tve_sm4_sbox_tb.sv  Exhaustive check of the one-hot SM4 S-box
// ============================================================================

// Reads the reference table from tests/cases/sbox_table.hex (run from the
// repository root), one byte a line, written from the reference model.
`timescale 1ns / 1ps

module tve_sm4_sbox_tb;

    reg  [7:0]  in_byte;
    wire [15:0] high_lines;
    wire [15:0] low_lines;
    wire [7:0]  out_byte;

    tve_sm4_sbox_decode u_decode (
        .in_byte    (in_byte),
        .high_lines (high_lines),
        .low_lines  (low_lines)
    );

    tve_sm4_sbox u_sbox (
        .high_lines (high_lines),
        .low_lines  ({low_lines, low_lines}),
        .out_byte   (out_byte)
    );

    reg [7:0] reference [0:255];
    reg [255:0] outputs_seen;

    integer value;
    integer errors = 0;

    initial begin
        for (value = 0; value < 256; value = value + 1) begin
            reference[value] = 8'hxx;
        end
        $readmemh("tests/cases/sbox_table.hex", reference);
        outputs_seen = 256'h0;

        for (value = 0; value < 256; value = value + 1) begin
            in_byte = value[7:0];
            #1;
            if (^reference[value] === 1'bx) begin
                $display("FAIL reference entry %02h missing", value);
                errors = errors + 1;
            end
            if (high_lines !== (16'h0001 << value[7:4]) || low_lines !== (16'h0001 << value[3:0])) begin
                $display("FAIL input %02h decodes to high %04h low %04h", value, high_lines, low_lines);
                errors = errors + 1;
            end
            if (out_byte !== reference[value]) begin
                $display("FAIL input %02h gives %02h, table %02h", value, out_byte, reference[value]);
                errors = errors + 1;
            end
            if (^out_byte !== 1'bx) begin
                outputs_seen[out_byte] = 1'b1;
            end
        end

        // The S-box is a permutation, so all 256 outputs must occur.
        if (outputs_seen !== {256{1'b1}}) begin
            $display("FAIL outputs are not a permutation");
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("PASS S-box, 256 inputs");
            $finish;
        end else begin
            $fatal(1, "FAIL %0d errors", errors);
        end
    end

endmodule
