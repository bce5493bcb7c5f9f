// ============================================================================
// tve_side_table.v  Per-slot token fields kept beside the ring
// ============================================================================

// Each entry holds four parts, written in the cycles in which their beats
// reach the slice. Every part has its own clock gate, so an entry's flops
// toggle only when a token is written into its slot.
module tve_side_table #(
    parameter SLOTS = 32
) (
    input  wire         clk,
    input  wire         test_enable,

    input  wire [3:0]   write_enable,
    input  wire [4:0]   write_index0,
    input  wire [4:0]   write_index1,
    input  wire [4:0]   write_index2,
    input  wire [4:0]   write_index3,
    input  wire [38:0]  write_data0,
    input  wire [45:0]  write_data1,
    input  wire [45:0]  write_data2,
    input  wire [45:0]  write_data3,

    input  wire         read_enable,
    input  wire [4:0]   read_index,
    output reg  [176:0] read_entry
);

    wire [176:0] entry_word [0:SLOTS-1];

    // ------------------------------------------------------------------------
    // Gated entry storage
    // ------------------------------------------------------------------------

    genvar index;
    generate
        for (index = 0; index < SLOTS; index = index + 1) begin : u_entry
            localparam [4:0] SLOT = index;

            wire [3:0]  part_clk;
            reg  [38:0] part0;
            reg  [45:0] part1;
            reg  [45:0] part2;
            reg  [45:0] part3;

            tve_clock_gate u_gate0 (
                .clk         (clk),
                .enable      (write_enable[0] & (write_index0 == SLOT)),
                .test_enable (test_enable),
                .gated_clk   (part_clk[0])
            );

            tve_clock_gate u_gate1 (
                .clk         (clk),
                .enable      (write_enable[1] & (write_index1 == SLOT)),
                .test_enable (test_enable),
                .gated_clk   (part_clk[1])
            );

            tve_clock_gate u_gate2 (
                .clk         (clk),
                .enable      (write_enable[2] & (write_index2 == SLOT)),
                .test_enable (test_enable),
                .gated_clk   (part_clk[2])
            );

            tve_clock_gate u_gate3 (
                .clk         (clk),
                .enable      (write_enable[3] & (write_index3 == SLOT)),
                .test_enable (test_enable),
                .gated_clk   (part_clk[3])
            );

            always @(posedge part_clk[0]) begin
                part0 <= write_data0;
            end

            always @(posedge part_clk[1]) begin
                part1 <= write_data1;
            end

            always @(posedge part_clk[2]) begin
                part2 <= write_data2;
            end

            always @(posedge part_clk[3]) begin
                part3 <= write_data3;
            end

            assign entry_word[index] = {part0, part1, part2, part3};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (read_enable) begin
            read_entry <= entry_word[read_index];
        end
    end

endmodule
