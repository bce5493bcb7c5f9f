// ============================================================================
// tve_scan_chain_check.sv  Pattern source and checker of one chain
// ============================================================================

// The pattern leaves an LFSR at every falling edge. A second LFSR of the same
// seed starts once the first bit should have reached scan_out, so a chain of
// any other length, a break or a wrong inversion gives a mismatch.
module tve_scan_chain_check #(
    parameter int INDEX = 0,
    parameter int CHECKED_BITS = 256
) (
    input  logic clock,
    input  logic scan_out,
    output logic scan_in,
    output logic done,
    output int   errors
);

    int          length;
    int          invert;
    int          cycle;
    int          early_known;
    logic [30:0] source;
    logic [30:0] expected;

    function automatic logic [30:0] step(input logic [30:0] state);
        return {state[29:0], state[30] ^ state[27]};
    endfunction

    initial begin
        if (!$value$plusargs($sformatf("chain%0d_length=%%d", INDEX), length) ||
            !$value$plusargs($sformatf("chain%0d_invert=%%d", INDEX), invert)) begin
            $fatal(1, "chain %0d: no length or inversion given", INDEX);
        end
        if (length < 1) begin
            $fatal(1, "chain %0d: length %0d", INDEX, length);
        end
        source = 31'h2A5F_0C93 + INDEX;
        expected = source;
        scan_in = source[30];
        cycle = 0;
        errors = 0;
        early_known = 0;
        done = 0;
    end

    // Shift in
    logic [30:0] next_source;

    always @(negedge clock) begin
        if (!done) begin
            next_source = step(source);
            source <= next_source;
            scan_in <= next_source[30];
        end
    end

    // Check out, after the rising edge that moved the chain
    always @(negedge clock) begin
        if (!done) begin
            cycle <= cycle + 1;
            if (cycle < length - 1) begin
                // Flops start unknown, so a known bit here means a shorter chain.
                if (!$isunknown(scan_out)) begin
                    early_known <= early_known + 1;
                end
            end else begin
                if (scan_out !== (expected[30] ^ invert[0])) begin
                    if (errors < 5) begin
                        $display("SCAN chain %0d: bit %0d out as %b, expected %b",
                                 INDEX, cycle - length + 1, scan_out, expected[30] ^ invert[0]);
                    end
                    errors <= errors + 1;
                end
                expected <= step(expected);
                if (cycle == length - 2 + CHECKED_BITS) begin
                    done <= 1;
                end
            end
        end
    end

    final begin
        $display("SCAN chain %0d: length %0d, inverting %0d, %0d of %0d bits wrong, %0d known bits before the first",
                 INDEX, length, invert, errors, CHECKED_BITS, early_known);
    end

endmodule
