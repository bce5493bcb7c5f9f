// ============================================================================
// tve_revocation_match.v  Bumped domain against all hold entries
// ============================================================================

module tve_revocation_match (
    input  wire          clk,
    input  wire          reset,

    // bumped domain, first match cycle
    input  wire          bump_valid,
    input  wire [6:0]    bump_domain,

    input  wire [255:0]  entry_valid,
    input  wire [1791:0] entry_domain,
    output reg  [255:0]  kill_match,

    // the bump as it moves on, for the release stages
    output reg           bump_late_valid,
    output reg  [6:0]    bump_late_domain,
    output reg           bump_last_valid,
    output reg  [6:0]    bump_last_domain
);

    // ------------------------------------------------------------------------
    // Fan-out copies
    // ------------------------------------------------------------------------

    // One copy of the bump per group of 16 entries keeps the fan-out of each
    // register to a size that closes in one cycle across the east block.
    localparam GROUPS = 16;

    reg       group_valid  [0:GROUPS-1];
    reg [6:0] group_domain [0:GROUPS-1];

    integer group;

    always @(posedge clk) begin
        if (reset) begin
            for (group = 0; group < GROUPS; group = group + 1) begin
                group_valid[group] <= 1'b0;
            end
        end else begin
            for (group = 0; group < GROUPS; group = group + 1) begin
                group_valid[group] <= bump_valid;
            end
        end
    end

    always @(posedge clk) begin
        for (group = 0; group < GROUPS; group = group + 1) begin
            group_domain[group] <= bump_domain;
        end
    end

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    genvar e;
    generate
        for (e = 0; e < 256; e = e + 1) begin : g_entry
            always @(posedge clk) begin
                if (reset) begin
                    kill_match[e] <= 1'b0;
                end else begin
                    kill_match[e] <= group_valid[e/16] & entry_valid[e] & (entry_domain[7*e+6:7*e] == group_domain[e/16]);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Delayed bump
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            bump_late_valid <= 1'b0;
            bump_last_valid <= 1'b0;
        end else begin
            bump_late_valid <= bump_valid;
            bump_last_valid <= bump_late_valid;
        end
    end

    always @(posedge clk) begin
        bump_late_domain <= bump_domain;
        bump_last_domain <= bump_late_domain;
    end

endmodule
