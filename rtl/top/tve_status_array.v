// ============================================================================
// tve_status_array.v  Per hold index status: valid, done, killed, code, domain
// ============================================================================

module tve_status_array (
    input  wire          clk,
    input  wire          reset,

    // allocation, row all zero when none
    input  wire [15:0]   alloc_row,
    input  wire [15:0]   alloc_column,
    input  wire [6:0]    alloc_domain,
    input  wire          alloc_killed,
    input  wire          bump_valid,
    input  wire [6:0]    bump_domain,

    // verdicts from the four return links, rows all zero when none; eight
    // copies of each row and column per link, copy q of a row serving
    // columns 2q and 2q+1 and copy q of a column rows 2q and 2q+1
    input  wire [511:0]  verdict_row,
    input  wire [511:0]  verdict_column,
    input  wire [31:0]   verdict_code,

    // revocation
    input  wire [255:0]  kill_match,
    output wire [255:0]  entry_valid,
    output wire [1791:0] entry_domain,

    // release head, one-hot row and column; the cleared row is all zero
    // when nothing leaves
    input  wire [15:0]   head_row,
    input  wire [15:0]   head_column,
    input  wire [15:0]   release_row,
    input  wire [15:0]   release_column,
    output wire          head_valid,
    output wire          head_done,
    output wire          head_killed,
    output wire [7:0]    head_code,
    output wire [6:0]    head_domain
);

    // The allocation stage is the last ingress stage, so it compares the
    // bumped domain too.
    wire alloc_killed_now;

    assign alloc_killed_now = alloc_killed | (bump_valid & (alloc_domain == bump_domain));

    reg  [255:0] valid;
    reg  [255:0] done;
    reg  [255:0] killed;
    reg  [7:0]   code   [0:255];
    reg  [6:0]   domain [0:255];
    wire [255:0] select;

    genvar e;
    generate
        for (e = 0; e < 256; e = e + 1) begin : g_entry
            localparam ROW_COPY    = 16 * ((e % 16) / 2);
            localparam COLUMN_COPY = 16 * ((e / 16) / 2);

            wire       allocate;
            wire       clear;
            wire [3:0] hit;
            wire       finish;
            reg  [7:0] finish_code;

            assign allocate  = alloc_row[e/16] & alloc_column[e%16];
            assign clear     = release_row[e/16] & release_column[e%16];
            assign select[e] = head_row[e/16] & head_column[e%16];

            assign hit[0]    = verdict_row[ROW_COPY+e/16] & verdict_column[COLUMN_COPY+e%16];
            assign hit[1]    = verdict_row[128+ROW_COPY+e/16] & verdict_column[128+COLUMN_COPY+e%16];
            assign hit[2]    = verdict_row[256+ROW_COPY+e/16] & verdict_column[256+COLUMN_COPY+e%16];
            assign hit[3]    = verdict_row[384+ROW_COPY+e/16] & verdict_column[384+COLUMN_COPY+e%16];
            assign finish    = (hit != 4'h0);

            // One slice returns a given index, so at most one hit is set and
            // the code is an AND-OR of the four links.
            always @(*) begin
                finish_code = ({8{hit[0]}} & verdict_code[7:0])
                            | ({8{hit[1]}} & verdict_code[15:8])
                            | ({8{hit[2]}} & verdict_code[23:16])
                            | ({8{hit[3]}} & verdict_code[31:24]);
            end

            always @(posedge clk) begin
                if (reset) begin
                    valid[e] <= 1'b0;
                    done[e]  <= 1'b0;
                end else if (allocate) begin
                    valid[e] <= 1'b1;
                    done[e]  <= 1'b0;
                end else begin
                    if (clear) begin
                        valid[e] <= 1'b0;
                    end
                    if (finish) begin
                        done[e] <= 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (allocate) begin
                    killed[e] <= alloc_killed_now;
                    domain[e] <= alloc_domain;
                end else begin
                    killed[e] <= killed[e] | kill_match[e];
                end
            end

            always @(posedge clk) begin
                if (finish) begin
                    code[e] <= finish_code;
                end
            end

            assign entry_domain[7*e+6:7*e] = domain[e];
        end
    endgenerate

    assign entry_valid = valid;

    // The head is read through an AND-OR tree on the one-hot select. A match
    // that lands this cycle is merged in, so an entry leaving now cannot
    // miss it.
    reg       select_valid;
    reg       select_done;
    reg       select_killed;
    reg [7:0] select_code;
    reg [6:0] select_domain;

    integer i;

    always @(*) begin
        select_valid  = 1'b0;
        select_done   = 1'b0;
        select_killed = 1'b0;
        select_code   = 8'h00;
        select_domain = 7'h00;
        for (i = 0; i < 256; i = i + 1) begin
            select_valid  = select_valid | (select[i] & valid[i]);
            select_done   = select_done | (select[i] & done[i]);
            select_killed = select_killed | (select[i] & (killed[i] | kill_match[i]));
            select_code   = select_code | ({8{select[i]}} & code[i]);
            select_domain = select_domain | ({7{select[i]}} & domain[i]);
        end
    end

    assign head_valid  = select_valid;
    assign head_done   = select_done;
    assign head_killed = select_killed;
    assign head_code   = select_code;
    assign head_domain = select_domain;

endmodule
