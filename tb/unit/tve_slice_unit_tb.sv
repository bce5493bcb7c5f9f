// ============================================================================
// tve_slice_unit_tb.sv  Unit testbench of one slice
// ============================================================================

// Reads tokens.hex and keys.hex from the working folder. Each token line
// holds the 184-bit token, its expected code under the first key, under the
// key after the rekey, and its phase.
`timescale 1ns / 1ps

module tve_slice_unit_tb;

    localparam TOKENS    = 162;
    localparam REKEY     = 3;
    localparam WATCHDOG  = 20000;

    reg clk = 1'b0;
    reg core_rst_n = 1'b0;

    always #1 clk = ~clk;

    reg         dispatch_valid = 1'b0;
    reg  [45:0] dispatch_beat = 46'h0;
    wire        dispatch_credit;
    wire        return_valid;
    wire        return_kind;
    wire [45:0] return_beat;
    reg         return_credit = 1'b0;
    reg         config_key_valid = 1'b0;
    wire        config_key_ready;
    reg         config_key_commit = 1'b0;
    reg  [6:0]  config_key_domain = 7'h0;
    reg  [4:0]  config_key_round = 5'h0;
    reg  [31:0] config_key_data = 32'h0;
    reg         config_epoch_valid = 1'b0;
    reg  [6:0]  config_epoch_domain = 7'h0;
    reg  [11:0] config_epoch_value = 12'h0;
    reg  [2:0]  config_epoch_ceiling = 3'h0;
    wire        config_close;
    wire        scan_out;

    tve_slice dut (
        .core_clk             (clk),
        .core_rst_n           (core_rst_n),
        .dispatch_valid       (dispatch_valid),
        .dispatch_beat        (dispatch_beat),
        .dispatch_credit      (dispatch_credit),
        .return_valid         (return_valid),
        .return_kind          (return_kind),
        .return_beat          (return_beat),
        .return_credit        (return_credit),
        .config_key_valid     (config_key_valid),
        .config_key_ready     (config_key_ready),
        .config_key_commit    (config_key_commit),
        .config_key_domain    (config_key_domain),
        .config_key_round     (config_key_round),
        .config_key_data      (config_key_data),
        .config_epoch_valid   (config_epoch_valid),
        .config_epoch_domain  (config_epoch_domain),
        .config_epoch_value   (config_epoch_value),
        .config_epoch_ceiling (config_epoch_ceiling),
        .config_close         (config_close),
        .scan_en              (1'b0),
        .scan_mode            (1'b0),
        .scan_in              (1'b0),
        .scan_out             (scan_out)
    );

    // ------------------------------------------------------------------------
    // Vectors and scoreboard
    // ------------------------------------------------------------------------

    reg [207:0] vectors [0:TOKENS-1];
    reg [31:0]  round_keys [0:95];

    integer cycle = 0;
    integer errors = 0;
    integer verdicts = 0;
    integer replays = 0;
    integer seen [0:255];
    integer sent_cycle [0:255];
    integer max_latency = 0;
    integer window_opened = -1;
    integer window_closed = -1;
    reg     window_blocked = 1'b0;
    reg [6:0] blocked_domain = REKEY;

    integer skips = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (dut.u_config_port.skip_inject && dut.u_wrap_inject.wrap_free) begin
            skips = skips + 1;
        end
        if (cycle > 12 && ^{dispatch_credit, return_valid, return_kind, config_key_ready, config_close} === 1'bx) begin
            $display("FAIL control output unknown at cycle %0d", cycle);
            errors = errors + 1;
        end
        if (cycle > WATCHDOG) begin
            $fatal(1, "FAIL watchdog at cycle %0d, %0d verdicts", cycle, verdicts);
        end
    end

    function automatic [183:0] token_of(input integer index);
        token_of = vectors[index][207:24];
    endfunction

    function automatic [6:0] domain_of(input integer index);
        domain_of = vectors[index][199:193];
    endfunction

    // ------------------------------------------------------------------------
    // Dispatcher
    // ------------------------------------------------------------------------

    integer send_queue [$];
    integer credits = 6;
    integer beat_index = 0;
    integer current = 0;
    reg     sending = 1'b0;

    function automatic integer pick_next();
        integer position;
        pick_next = -1;
        for (position = 0; position < send_queue.size(); position = position + 1) begin
            if (pick_next < 0 && !(window_blocked && domain_of(send_queue[position]) == blocked_domain)) begin
                pick_next = position;
            end
        end
    endfunction

    always @(posedge clk) begin : dispatcher
        reg [183:0] token;
        integer position;
        integer credit_change;
        credit_change = (dispatch_credit === 1'b1) ? 1 : 0;
        if (sending) begin
            token = token_of(current);
            dispatch_valid <= 1'b1;
            dispatch_beat  <= token[183 - 46 * beat_index -: 46];
            beat_index = beat_index + 1;
            if (beat_index == 4) begin
                sending = 1'b0;
            end
        end else begin
            position = pick_next();
            if (credits > 0 && position >= 0 && core_rst_n) begin
                current = send_queue[position];
                send_queue.delete(position);
                token = token_of(current);
                dispatch_valid <= 1'b1;
                dispatch_beat  <= token[183:138];
                sent_cycle[token[183:176]] = cycle + 1;
                beat_index = 1;
                sending = 1'b1;
                credit_change = credit_change - 1;
            end else begin
                dispatch_valid <= 1'b0;
            end
        end
        credits = credits + credit_change;
        if (credits > 6) begin
            $display("FAIL credit count %0d above the buffer depth", credits);
            errors = errors + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Return monitor
    // ------------------------------------------------------------------------

    reg [183:0] replay_token;
    integer     replay_beats = 0;
    integer     credit_delay [$];

    always @(posedge clk) begin : monitor
        reg [7:0] hold;
        reg [7:0] code;
        reg [7:0] expected;
        integer   latency;
        integer   index;
        return_credit <= 1'b0;
        if (credit_delay.size() > 0 && credit_delay[0] <= cycle) begin
            void'(credit_delay.pop_front());
            return_credit <= 1'b1;
        end
        if (replay_beats != 0 && !(return_valid && return_kind)) begin
            $display("FAIL replay beats interrupted at cycle %0d", cycle);
            errors = errors + 1;
            replay_beats = 0;
        end
        if (return_valid === 1'b1 && return_kind === 1'b0) begin
            hold = return_beat[45:38];
            code = return_beat[37:30];
            index = hold;
            verdicts = verdicts + 1;
            seen[index] = seen[index] + 1;
            latency = cycle - sent_cycle[index];
            if (latency > max_latency) begin
                max_latency = latency;
            end
            if (domain_of(index) == REKEY && window_opened >= 0 && cycle > window_opened + 5) begin
                if (window_closed < 0) begin
                    $display("FAIL verdict of hold %0d inside the rekey window at cycle %0d", index, cycle);
                    errors = errors + 1;
                end
                expected = vectors[index][15:8];
            end else begin
                expected = vectors[index][23:16];
            end
            if (code !== expected || return_beat[29:0] !== 30'h0) begin
                $display("FAIL hold %0d code %02h expected %02h (cycle %0d)", index, code, expected, cycle);
                errors = errors + 1;
            end
            if (seen[index] > 1) begin
                $display("FAIL hold %0d has %0d verdicts", index, seen[index]);
                errors = errors + 1;
            end
        end
        if (return_valid === 1'b1 && return_kind === 1'b1) begin
            replay_token[183 - 46 * replay_beats -: 46] = return_beat;
            replay_beats = replay_beats + 1;
            if (replay_beats == 4) begin
                replay_beats = 0;
                replays = replays + 1;
                index = replay_token[183:176];
                if (replay_token !== token_of(index)) begin
                    $display("FAIL replayed token of hold %0d differs from the one sent", index);
                    errors = errors + 1;
                end
                // A replay chosen while the window was open may still be
                // waiting behind verdicts when the window closes.
                if (domain_of(index) != REKEY || window_opened < 0 || (window_closed >= 0 && cycle > window_closed + 40)) begin
                    $display("FAIL replay of hold %0d outside the rekey window", index);
                    errors = errors + 1;
                end
                send_queue.push_front(index);
                credit_delay.push_back(cycle + 6);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    task automatic key_command(input commit, input [6:0] domain, input [4:0] round, input [31:0] data);
        config_key_valid  <= 1'b1;
        config_key_commit <= commit;
        config_key_domain <= domain;
        config_key_round  <= round;
        config_key_data   <= data;
        @(posedge clk);
        while (config_key_ready !== 1'b1) begin
            @(posedge clk);
        end
        if (window_opened < 0 && domain == REKEY && !commit && window_blocked) begin
            window_opened = cycle;
        end
        config_key_valid <= 1'b0;
    endtask

    task automatic write_keys(input [6:0] domain, input integer set);
        integer round;
        for (round = 0; round < 32; round = round + 1) begin
            key_command(1'b0, domain, round[4:0], round_keys[32 * set + round]);
        end
        key_command(1'b1, domain, 5'd0, 32'h0);
    endtask

    task automatic write_epoch(input [6:0] domain, input [11:0] value, input [2:0] ceiling);
        config_epoch_valid   <= 1'b1;
        config_epoch_domain  <= domain;
        config_epoch_value   <= value;
        config_epoch_ceiling <= ceiling;
        @(posedge clk);
        config_epoch_valid <= 1'b0;
    endtask

    task automatic wait_close();
        @(posedge clk);
        while (config_close !== 1'b1) begin
            @(posedge clk);
        end
    endtask

    task automatic wait_verdicts(input integer count);
        while (verdicts < count) begin
            @(posedge clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer index;
    integer phase_start;

    initial begin
        $readmemh("tokens.hex", vectors);
        $readmemh("keys.hex", round_keys);
        for (index = 0; index < 256; index = index + 1) begin
            seen[index] = 0;
            sent_cycle[index] = 0;
        end

        repeat (8) @(posedge clk);
        core_rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        // Keys and epochs
        write_keys(7'd3, 0);
        wait_close();
        write_keys(7'd9, 2);
        wait_close();
        key_command(1'b1, 7'd20, 5'd0, 32'h0);
        wait_close();
        write_epoch(7'd3, 12'h005, 3'd7);
        write_epoch(7'd9, 12'h100, 3'd3);
        write_epoch(7'd21, 12'h001, 3'd7);
        repeat (4) @(posedge clk);

        // Phase 1: single tokens, good and bad tag
        send_queue.push_back(0);
        wait_verdicts(1);
        $display("INFO single token latency %0d cycles, beat 0 to verdict", max_latency);
        if (max_latency > 133) begin
            $display("FAIL latency %0d above 133", max_latency);
            errors = errors + 1;
        end
        send_queue.push_back(1);
        wait_verdicts(2);

        // Phase 2: full load
        phase_start = cycle;
        for (index = 2; index < 50; index = index + 1) begin
            send_queue.push_back(index);
        end
        wait_verdicts(50);
        $display("INFO 48 tokens in %0d cycles", cycle - phase_start);

        // Phase 3: rekey of domain 3 in mid-traffic
        for (index = 50; index < 90; index = index + 1) begin
            send_queue.push_back(index);
        end
        repeat (200) @(posedge clk);
        window_blocked = 1'b1;
        for (index = 0; index < 32; index = index + 1) begin
            key_command(1'b0, 7'd3, index[4:0], round_keys[32 + index]);
            if (index == 31) begin
                repeat (40) @(posedge clk);
            end
        end
        key_command(1'b1, 7'd3, 5'd0, 32'h0);
        wait_close();
        window_closed = cycle;
        window_blocked = 1'b0;
        $display("INFO rekey window open from cycle %0d to %0d, %0d replays so far", window_opened, window_closed, replays);
        for (index = 90; index < 114; index = index + 1) begin
            send_queue.push_back(index);
        end
        wait_verdicts(114);

        // Phase 5: domain 9 rewritten while domain 3 fills the ring, so key
        // writes find no idle cycle until an injection is skipped
        for (index = 114; index < TOKENS; index = index + 1) begin
            send_queue.push_back(index);
        end
        repeat (150) @(posedge clk);
        blocked_domain = 7'd9;
        window_blocked = 1'b1;
        write_keys(7'd9, 2);
        wait_close();
        window_blocked = 1'b0;
        wait_verdicts(TOKENS);
        repeat (200) @(posedge clk);
        if (skips == 0) begin
            $display("FAIL no injection was skipped for a key write");
            errors = errors + 1;
        end

        // Summary
        for (index = 0; index < TOKENS; index = index + 1) begin
            if (seen[index] != 1) begin
                $display("FAIL hold %0d has %0d verdicts", index, seen[index]);
                errors = errors + 1;
            end
        end
        if (replays == 0) begin
            $display("FAIL no token was replayed during the rekey");
            errors = errors + 1;
        end
        $display("INFO %0d verdicts, %0d replays, %0d skipped injections, max latency %0d", verdicts, replays, skips, max_latency);
        if (errors == 0) begin
            $display("PASS slice unit test");
            $finish;
        end else begin
            $fatal(1, "FAIL %0d errors", errors);
        end
    end

endmodule
